# The registers that the port budgets count from, picked in a session of
# one corner on extracted wires, as sign-off picks them: a later session
# with both corners loaded times that corner's hold against them.
set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
if {[llength $flow_corners] != 1} {
  error "the references are picked with one corner loaded, not '$flow_corners'"
}
set corner [lindex $flow_corners 0]
read_db $::env(FLOW_SOURCE)
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD [expr {[info exists ::env(FLOW_PERIOD_PS)] ? $::env(FLOW_PERIOD_PS) : 980}]
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set references {}
foreach clock {clk pclk} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend references $clock [get_full_name [lindex [at_mean_arrival $clock] end]]
  }
}
set channel [open $out_dir/reference_$corner.txt w]
puts $channel $references
close $channel
puts "references at $corner: $references"
