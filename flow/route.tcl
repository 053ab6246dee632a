set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/cts.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)

set report_file $out_dir/route_report.txt
set summary_file $out_dir/route_summary.txt
set start [clock seconds]
file delete $report_file $summary_file

proc report_stage {stage} {
  upvar #0 report_file report_file summary_file summary_file start start
  set line [format "%-16s period_ps %4.0f  wns_ss_ps %7.1f  tns_ss_ps %9.1f  hold_ff_ps %7.1f  hold_ss_ps %7.1f  insts %d  elapsed_s %d" \
    $stage [get_property [get_clocks clk] period] [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [worst_slack -min -corner ss] [llength [[ord::get_db_block] getInsts]] \
    [expr {[clock seconds] - $start}]]
  puts $line
  foreach file [list $report_file $summary_file] {
    set channel [open $file a]
    puts $channel $line
    close $channel
  }
}

# layers and capacity
# Signals stay on M2 to M6 in a partition, and the top adds M7, its only
# layer over the partitions. M2 carries most pin access under the M1 rails,
# so it keeps more room for the detailed router. M6 straps already take
# their tracks, so little more is held back there: at a quarter the bank
# overflowed by 3,170 tracks, 2,768 of them on M6 over its SRAM columns.
# Only the bank holds M4 back for its SRAM pins.
if {$level eq "top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.4
if {$level eq "bank"} {
  set_global_routing_layer_adjustment M4 0.4
}
set_global_routing_layer_adjustment M6 0.1

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# The platform has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set channel [open $summary_file a]
puts $channel "antenna violations after global route $antennas"
close $channel

# repair on global routes
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repaired
report_checks -corner ss -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -corner ff -path_delay min -group_path_count 5 -format end >> $report_file

# The incremental global route above starts after the repair, so the nets
# of the repair's own buffers keep no route. Where that leaves a miss, the
# repair runs again with the router following each change: the top's hold
# repair added 1,915 buffers on the shift paths and read -64 ps at FF
# afterwards (top-grid-1).
if {[worst_slack -max -corner ss] < -30 || [worst_slack -min -corner ff] < -10} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 8
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage global_repaired_2
}

# Detailed routing is started only near closure; a miss of more than 3%
# of the period is left for repair on the placement instead.
if {[worst_slack -max -corner ss] < -30 || [worst_slack -min -corner ff] < -10} {
  write_db $out_dir/global_route.odb
  error "timing too far from closure at global route, detailed routing not started"
}

set_thread_count 4
set drc_file $out_dir/route_drc.rpt
proc count_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
detailed_route -output_drc $drc_file -droute_end_iter 64 -droute_time_limit 900 -verbose 1
set first_markers [count_markers $drc_file]

# A call can stop with markers left at SRAM pins and the rows' edge, where
# it sees no further move, and a call with the same seed then only counts
# them. Further calls go on from those wires with another seed: a second
# call cleared the bank's 18 markers (route-2), and the bank of the taller
# floorplan kept 29 after it at the front SRAM column's pins.
set markers $first_markers
for {set seed 1} {$markers > 0 && $seed <= 4} {incr seed} {
  detailed_route -output_drc $drc_file -droute_end_iter 64 -droute_time_limit 900 -verbose 1 -or_seed $seed
  set markers [count_markers $drc_file]
}
set channel [open $summary_file a]
puts $channel "detailed route markers: first call $first_markers, final $markers"
close $channel

write_db $out_dir/route.odb
write_def $out_dir/route.def
