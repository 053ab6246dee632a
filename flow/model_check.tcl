# The level's Liberty view at one corner against its layout, with the same
# plain constraints on both: every port of the core clock timed from the
# clock pin with no budget, so that each slack differs only by the view.
set side $::env(MODEL_SIDE)
set model_corner $::env(MODEL_CORNER)
set out_dir $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set period 943
file mkdir $out_dir

if {$side eq "layout"} {
  set skip_netlist 1
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(FLOW_LAYOUT)/final.odb
  read_spef -corner $model_corner $::env(FLOW_LAYOUT)/final.spef
  set scene [list -corner $model_corner]
} else {
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${top}_model
  set scene {}
}

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs [get_ports -filter "direction == input" {cluster* link_*}]
set outputs [get_ports -filter "direction == output" {cluster* link_* step_* status_*}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 10 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

set channel [open $out_dir/${side}_$model_corner.txt w]
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set direction [expr {[lsearch $inputs $port] >= 0 ? "from" : "to"}]
  foreach check {max min} {
    with_output_to_variable text {report_checks {*}$scene -path_delay $check -$direction $port -format end}
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
      puts $channel "$name $check $slack"
    } else {
      puts $channel "$name $check none"
    }
  }
}
close $channel
puts "wrote $out_dir/${side}_$model_corner.txt"
