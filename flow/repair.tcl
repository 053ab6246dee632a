# One repair session after the tree or on global routes.
# Sign-off and flat timing load one corner at a time, and each corner's
# port budgets count from the register nearest that corner's own mean
# arrival. With both corners in one session the budgets counted from one
# register for both, which at the top's global route clocked 81 ps after
# the FF mean (eco-2). Setup and SS hold are therefore repaired in sessions
# of SS alone. Hold at FF is repaired with SS loaded beside it, so that the
# repair keeps setup, but against FF's own references, which a session of
# FF alone has picked just before (reference_ff.txt). The specification's
# Hold repair section gives the margins.
set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
source $flow_dir/timing.tcl
# the base is repaired against the ECO clock (design review R12)
set ::clock_tree_built 1
set CLK_PERIOD 943
if {[llength $flow_corners] == 1} {
  set corner [lindex $flow_corners 0]
} elseif {[lsort $flow_corners] eq {ff ss}} {
  set corner ss+ff
  set channel [open $out_dir/reference_ff.txt]
  foreach {clock pin} [read $channel] {
    set ::flow_reference($clock) $pin
  }
  close $channel
  if {![info exists ::flow_reference(clk)]} {
    error "reference_ff.txt names no register for clk"
  }
} else {
  error "a repair session loads ss, ff or both, not '$flow_corners'"
}
read_sdc $::env(FLOW_SDC)

set stage $::env(FLOW_STAGE)
set steps [split $::env(FLOW_REPAIR) ,]
set session $::env(FLOW_SESSION)
set report_file $::env(FLOW_REPORT)
set summary_file $::env(FLOW_SUMMARY)
set start [clock seconds]
set block [ord::get_db_block]

# hold margins (ps): every end, and the extra at ends reached from an input
# port and at output ports
set hold_margin $::env(FLOW_HOLD_MARGIN)
set input_extra $::env(FLOW_INPUT_HOLD)
set output_extra $::env(FLOW_OUTPUT_HOLD)

proc report_line {line} {
  upvar #0 report_file report_file summary_file summary_file
  puts $line
  foreach file [lsort -unique [list $report_file $summary_file]] {
    set channel [open $file a]
    puts $channel $line
    close $channel
  }
}

# The estimate leaves out the wires of nets held constant, so scan_en is
# freed while it runs. Without their wires, setup repair took the scan
# enable nets for bare and merged their buffers into nets of up to 190 um.
proc parasitics {} {
  upvar #0 stage stage
  unset_case_analysis [get_ports scan_en]
  if {$stage eq "tree"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  set_case_analysis 0 [get_ports scan_en]
}

# setup from SS and hold from FF where both are loaded
proc report_session {label} {
  upvar #0 corner corner session session start start block block flow_corners flow_corners
  set setup_corner [lindex $flow_corners 0]
  set hold_corner [lindex $flow_corners end]
  if {[llength $flow_corners] > 1} {
    set setup_corner ss
    set hold_corner ff
  }
  set function_hold [worst_slack -min -corner $hold_corner]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [worst_slack -min -corner $hold_corner]
  set_case_analysis 0 [get_ports scan_en]
  report_line [format "%-18s %-5s period_ps %4.0f  wns_ps %7.1f  tns_ps %9.1f  hold_ps %7.1f  hold_scan_ps %7.1f  insts %d  elapsed_s %d" \
    $label $corner [get_property [get_clocks clk] period] [worst_slack -max -corner $setup_corner] \
    [total_negative_slack -max -corner $setup_corner] $function_hold $shift_hold [llength [$block getInsts]] \
    [expr {[clock seconds] - $start}]]
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

parasitics
report_session "$session-in"
if {$stage eq "global_route"} {
  global_route -start_incremental
}
foreach step $steps {
  switch -- $step {
    setup {
      repair_timing -setup -setup_margin 0
    }
    setup_keep {
      # after hold repair, setup repair keeps the hold buffers
      repair_timing -setup -setup_margin 0 -skip_buffer_removal
    }
    hold {
      # scan_en free, so that shift paths into SI pins are padded too
      set ::flow_input_hold $input_extra
      set ::flow_output_hold $output_extra
      read_sdc $::env(FLOW_SDC)
      parasitics
      unset_case_analysis [get_ports scan_en]
      if {$stage eq "tree"} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
      } else {
        repair_timing -hold -hold_margin $hold_margin
      }
      set_case_analysis 0 [get_ports scan_en]
      unset ::flow_input_hold ::flow_output_hold
      read_sdc $::env(FLOW_SDC)
      parasitics
    }
    scan_en_delay {
      # The scan_en port reaches the near SE pins before their own clock
      # at the fast corner, and hold repair leaves those ends as they are.
      # A delay at the port covers every SE pin at once and costs nothing
      # in function mode.
      for {set count 0} {$count < 3} {incr count} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_en] \
          -buffer_name scan_en_delay -net_name scan_en_delayed
      }
      parasitics
    }
    check {
    }
    default {
      error "unknown repair step '$step'"
    }
  }
}
detailed_placement
if {$stage eq "global_route"} {
  global_route -end_incremental
}
parasitics
report_session $session

# figures of this session, and in a session of one corner the registers
# that its budgets count from
report_line [format "%s %s: buffers %d, instances %d" $session $corner [count_masters BUF*] [llength [$block getInsts]]]
dict for {name latencies} [::clock_arrival::sinks clk] {
  set times [lsort -real [dict values $latencies]]
  report_line [format "register latency %s at %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $name $session \
    [llength $times] [lindex $times 0] [lindex $times end] [::clock_arrival::mean $latencies]]
}
if {[llength $flow_corners] == 1} {
  set references {}
  foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]]} {
      lappend references $clock [get_full_name [lindex [at_mean_arrival $clock] end]]
    }
  }
  set channel [open $out_dir/reference_$corner.txt w]
  puts $channel $references
  close $channel
  report_line "$session references at $corner: $references"
}
if {$::env(FLOW_LAST) ne ""} {
  report_checks -path_delay max -group_path_count 5 -format end >> $report_file
  report_checks -path_delay min -group_path_count 5 -format end >> $report_file
  report_checks -path_delay max -fields {fanout cap slew} >> $report_file
  report_checks -path_delay min -fields {fanout cap slew} >> $report_file
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -group_path_count 5 -format end >> $report_file
  set_case_analysis 0 [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
}
check_placement

# the same layout against the base clock
set CLK_PERIOD 980
read_sdc $::env(FLOW_SDC)
parasitics
report_session "$session-980"

# a stage far from closure stops here; detailed routing starts only near it
if {$stage eq "global_route" && $::env(FLOW_LAST) ne ""} {
  set CLK_PERIOD 943
  read_sdc $::env(FLOW_SDC)
  parasitics
  # a level whose hold is repaired once routed is held to setup alone here
  set hold_now [expr {$::env(FLOW_ROUTED_HOLD) eq "" ? [worst_slack -min] : 0}]
  if {($corner eq "ss" && [worst_slack -max] < -30) || $hold_now < -10} {
    write_db $::env(FLOW_DB_OUT).failed
    error "timing too far from closure at global route at $corner"
  }
}

write_db $::env(FLOW_DB_OUT)
write_def [file rootname $::env(FLOW_DB_OUT)].def
