# 1.10 GHz grade, round 3: hold at FF on the extracted parasitics of round
# 2, against the references that a session of FF alone picked on them
# (reference_ff.txt), with SS loaded beside it so that setup is kept, as
# the base's routed repair does. The ports keep its hold extras. A buffer
# goes in only where setup keeps the round's 10 ps margin: without that,
# the bank's first try took its input ends from +10.3 to +5.4 ps at SS.
set ::env(FLOW_CORNERS) "ss ff"
set channel [open $::env(FLOW_OUT)/reference_ff.txt]
foreach {clock pin} [read $channel] {
  set ::flow_reference($clock) $pin
}
close $channel
if {![info exists ::flow_reference(clk)]} {
  error "reference_ff.txt names no register for clk"
}
set ::flow_input_hold $::env(FLOW_INPUT_HOLD)
set ::flow_output_hold $::env(FLOW_OUTPUT_HOLD)
source [file join [file dirname [file normalize [info script]]] start.tcl]

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -setup_margin 10 -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
