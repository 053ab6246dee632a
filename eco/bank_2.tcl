# 1.10 GHz grade, round 2: setup at SS to a 10 ps margin, then hold at SS,
# in a session of SS alone on the extracted parasitics of the 1.06 GHz
# layout. Sizes, threshold swaps and buffers alone keep the netlist
# provably the base's. The ports keep the routed repair's hold extras.
set ::env(FLOW_CORNERS) ss
set ::flow_input_hold $::env(FLOW_INPUT_HOLD)
set ::flow_output_hold $::env(FLOW_OUTPUT_HOLD)
source [file join [file dirname [file normalize [info script]]] start.tcl]

repair_timing -setup -setup_margin 10 -sequence size,vt_swap,buffer -skip_last_gasp

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
