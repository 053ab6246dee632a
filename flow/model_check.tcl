# The level's Liberty view at one corner against its layout, with the same
# plain constraints on both: every port of the core clock timed from the
# clock pin with no budget, so that each slack differs only by the view.
set side $::env(MODEL_SIDE)
set model_corner $::env(MODEL_CORNER)
set out_dir $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
# the revision's clock; the speed grade's is 909 ps
set period [expr {[info exists ::env(MODEL_PERIOD_PS)] ? $::env(MODEL_PERIOD_PS) : 943}]
file mkdir $out_dir

if {$side eq "layout"} {
  set skip_netlist 1
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(FLOW_LAYOUT)/final.odb
  read_spef -corner $model_corner $::env(FLOW_LAYOUT)/final.spef
  set scene [list -corner $model_corner]
} elseif {$side eq "flat"} {
  # the three levels' netlists, each with the wires of its own extraction,
  # as the flat timing reads them
  set platform_dir $::env(PLATFORM_DIR)
  set_thread_count $::env(FLOW_THREADS)
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  # the cells' Liberty first, since the first file read sets the time unit
  set tag [string toupper $model_corner]
  foreach vt {RVT LVT SLVT} {
    foreach family {AO OA INVBUF SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
  }
  foreach master {fakeregfile_128x64 fakeram_256x64} {
    read_lef $lef_dir/$master.lef
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  foreach level {top bank router} {
    read_verilog $::env(MODEL_[string toupper $level]_NETLIST)
  }
  link_design -hier $top
  read_spef $::env(MODEL_TOP_SPEF)
  foreach {instance level} {u_bank0 BANK u_bank1 BANK u_bank2 BANK u_bank3 BANK u_router ROUTER} {
    read_spef -path $instance $::env(MODEL_${level}_SPEF)
  }
  set scene {}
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
