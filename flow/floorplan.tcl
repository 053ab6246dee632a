source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

source $flow_dir/${level}_floorplan.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl
source $flow_dir/${level}_pins.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v

# abstract of a partition for the top
if {$level ne "top"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(FLOW_TOP).lef
}
