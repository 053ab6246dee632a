source [file join [file dirname [file normalize [info script]]] start.tcl]

# One master serves four placements, whose ports the flat timing reads
# with other wires and clock arrivals than the bank's own budgets, so setup
# is repaired to twice the margin of the other levels. No pin swaps, clones
# or rebuilt logic, so that the netlist stays provably the base's.
repair_timing -setup -setup_margin 20 -sequence size,vt_swap,buffer -skip_last_gasp

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
