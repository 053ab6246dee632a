source [file join [file dirname [file normalize [info script]]] start.tcl]

# The routed base meets 0.943 ns with room to spare, so the round gives
# leakage back instead, under the cap of 4%: up to 400 low-threshold cells
# with over 100 ps of setup move to the regular threshold while setup at SS
# keeps the 20 ps that the four placements' ports need in flat timing. Power
# recovery by resizing took 32 um2 of cells out and left the bank under its
# utilization target (route-3).
swap_to_regular_threshold 100.0 400 20.0

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
