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

# Repair on these routes follows in sessions of one corner each
# (repair.tcl), each inside an incremental global route, so that the
# repair's own buffers get routes too.
write_db $out_dir/global_route.odb
