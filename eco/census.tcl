set corner $::env(ECO_CORNER)
set source_dir $::env(ECO_SOURCE)
set out_dir $::env(FLOW_OUT)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
file mkdir $out_dir

# one corner in the session, as in sign-off and flat timing
# With both corners loaded, the port budgets count from one register for
# both, which at global route sat 81 ps after the FF mean arrival.
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
foreach lef [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}] {
  read_lef $lef
}

set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
set block_libs FLOW_BLOCK_LIBS_$tag
foreach lib [expr {[info exists ::env($block_libs)] ? $::env($block_libs) : {}}] {
  read_liberty $lib
}

read_db $source_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $source_dir/final.spef
set ::clock_tree_built 1
set CLK_PERIOD $::env(ECO_PERIOD_PS)
read_sdc $::env(FLOW_SDC)
read_spef $source_dir/final.spef

# worst slack of each end: hold in function mode and with scan_en free,
# setup in function mode
proc end_slacks {kind limit} {
  with_output_to_variable text {report_checks -path_delay $kind -format end -slack_max $limit \
    -group_path_count 100000 -endpoint_path_count 1}
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

set hold [end_slacks min 400]
unset_case_analysis [get_ports scan_en]
dict for {pin slack} [end_slacks min 400] {
  if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
    dict set hold $pin $slack
  }
}
set_case_analysis 0 [get_ports scan_en]
set setup [end_slacks max 400]

# ends that an input port reaches
set from_inputs {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
  dict set from_inputs [get_full_name $pin] 1
}

set channel [open $out_dir/census_$corner.txt w]
foreach clock {clk pclk} {
  set reference [at_mean_arrival $clock]
  puts $channel [list reference $clock [get_full_name [lindex $reference end]]]
}
dict for {pin slack} $hold {
  puts $channel [list hold $pin $slack [dict exists $from_inputs $pin]]
}
dict for {pin slack} $setup {
  puts $channel [list setup $pin $slack [dict exists $from_inputs $pin]]
}
close $channel
puts "census at $corner: [dict size $hold] hold ends and [dict size $setup] setup ends under 400 ps"
