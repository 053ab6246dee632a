# 1.10 GHz grade, round 3: hold at FF on the extracted parasitics of round
# 2, against the references that a session of FF alone picked on them
# (reference_ff.txt), with SS loaded beside it so that setup is kept, as
# the base's routed repair does. The ports keep its hold extras. A buffer
# goes in only where setup keeps the round's 10 ps margin at SS, counted
# from SS's own reference.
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

# At the top the FF references read SS's port setup later than SS's own
# reference does: the first try read +15.8 ps here where round 2's session
# of SS alone read +10.2 ps, and its hold buffers at the link inputs left
# +5.5 ps at SS. The round keeps that difference above the 10 ps margin.
set channel [open $source_dir/eco_summary.txt]
set source_summary [read $channel]
close $channel
if {![regexp {\nextracted\s+period_ps\s+\d+\s+wns_ss_ps\s+(-?[0-9.]+)} $source_summary -> own_wns]} {
  error "round 2's summary gives no setup slack at SS"
}
set session_wns [worst_slack -max -corner ss]
set setup_margin [expr {10.0 + max(0.0, $session_wns - $own_wns)}]
summary_line [format "setup at SS: %.1f ps alone, %.1f ps against the FF references; margin %.1f ps" \
  $own_wns $session_wns $setup_margin]

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -setup_margin $setup_margin -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
