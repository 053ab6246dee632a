set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/repaired.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)

set report_file $out_dir/route_report.txt
set summary_file $out_dir/route_summary.txt
set start [clock seconds]

# layers, as at global route
if {$level eq "top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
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
