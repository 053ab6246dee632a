source [file join [file dirname [file normalize [info script]]] start.tcl]

# setup by sizes, threshold swaps and buffers alone, as in the router; the
# top on the partitions' ECO views meets 0.943 ns, so the round is expected
# to change nothing. Release 1.2's 300 threshold swaps gave back 0.62 uW of
# leakage at TT (power-1), which is no reason to change the base.
repair_timing -setup -setup_margin 10 -sequence size,vt_swap,buffer -skip_last_gasp

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
