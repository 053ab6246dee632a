source [file join [file dirname [file normalize [info script]]] start.tcl]

# The top on the partitions' ECO views meets 0.943 ns with room to spare,
# so the round gives leakage back instead, under the cap of 4%: up to 300
# low-threshold cells with over 100 ps of setup move to the regular
# threshold while setup at SS stays over 30 ps. Repair's own power recovery
# resized and moved 1,412 cells, over the cap of 414 (route-3).
swap_to_regular_threshold 100.0 300 30.0
if {[worst_slack -max -corner ss] < 10.0} {
  error [format "setup %.1f ps after the swaps, under 10 ps" [worst_slack -max -corner ss]]
}

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
