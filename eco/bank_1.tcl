source [file join [file dirname [file normalize [info script]]] start.tcl]

# The routed base meets 0.943 ns with room to spare, so the round gives
# power back instead: cells on paths with the most slack are sized down or
# moved to a higher threshold, keeping the margin of 20 ps that the four
# placements' ports need in flat timing. No pin swaps, clones or rebuilt
# logic, so that the netlist stays provably the base's.
repair_timing -recover_power 10 -setup_margin 20 -skip_pin_swap -skip_gate_cloning

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
