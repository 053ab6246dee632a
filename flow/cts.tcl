set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/place.odb
source $flow_dir/timing.tcl

set report_file $out_dir/cts_report.txt
set start [clock seconds]
file delete $report_file

proc report_line {line} {
  upvar #0 report_file report_file
  puts $line
  set channel [open $report_file a]
  puts $channel $line
  close $channel
}

proc report_stage {stage} {
  upvar #0 start start
  set block [ord::get_db_block]
  set function_hold [worst_slack -min -corner ff]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [worst_slack -min -corner ff]
  set_case_analysis 0 [get_ports scan_en]
  report_line [format "%-16s period_ps %4.0f  wns_ss_ps %7.1f  tns_ss_ps %9.1f  hold_ff_ps %7.1f  hold_ff_scan_ps %7.1f  hold_ss_ps %7.1f  insts %d  elapsed_s %d" \
    $stage [get_property [get_clocks clk] period] [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    $function_hold $shift_hold [worst_slack -min -corner ss] [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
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

# A few valid and credit inputs reach their reset gate straight from the
# port, and at the top the cluster inputs reach the router's pins. Each
# such input gets a buffer of its own at the port, kept from repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|SDF|DFF)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}
detailed_placement

set insts_placed [llength [$block getInsts]]
set buffers_placed [count_masters BUF*]
estimate_parasitics -placement
report_stage placed

if {$level eq "top"} {
  source $flow_dir/top_clock.tcl
} else {
  # The tree builder puts SRAMs on a macro tree of their own, which clocked
  # them far from their flops and multiplied hold buffers. Their clock pins
  # are taken off the clock before the tree and hung on its register leaves
  # after it. Flops fed straight from the port mark the ungated leaves.
  set clock_net [$block findNet clk]
  set ungated_flops {}
  set sram_clock_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend sram_clock_pins [$inst getName] $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend ungated_flops $iterm
    }
  }
  dict for {name iterms} $sram_clock_pins {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }

  # tree, with its wires estimated on M5
  # The platform takes clock wires at 51 ohm/um, where M5 has 19.
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -max_skew 30 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set insts_tree [llength [$block getInsts]]

  # Each SRAM gets a buffer of its own beside its clock pins, fed from the
  # tree two levels above the nearest ungated leaf. A bare pin on a leaf
  # (25 fF) came 100 ps after the flops and took some 3,000 hold buffers;
  # one stage early instead leaves the SRAM inputs less hold to pad.
  set used_leaves {}
  set dbu [$block getDbUnitsPerMicron]
  dict for {name iterms} $sram_clock_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best_distance -1
    set best_net NULL
    foreach flop_pin $ungated_flops {
      set net [$flop_pin getNet]
      if {[lsearch -exact $used_leaves [$net getName]] >= 0} {
        continue
      }
      lassign [$flop_pin getAvgXY] found flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    lappend used_leaves [$best_net getName]
    set feed $best_net
    for {set level 0} {$level < 2} {incr level} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set pins {}
    foreach iterm $iterms {
      $iterm connect $feed
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clkbuf -net_name sram_clk
    report_line [format "sram %s fed from %s, leaf %s %.1f um away" $name [$feed getName] [$best_net getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}

estimate_parasitics -placement
repair_clock_tree -max_skew 30
detailed_placement

# Port budgets follow the tree: the constraints are read again with the
# tree built, so that each budget counts from the register nearest the mean
# arrival. The base is repaired against the ECO clock (design review R12).
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage tree

repair_timing -setup -setup_margin 0
report_stage setup_repaired
set insts_setup [llength [$block getInsts]]

# Hold is repaired with scan_en free, so that shift paths into SI pins are
# padded too. The margin covers the flat timing of the top, which read
# hold inside a block 4 to 6 ps worse.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -max_buffer_percent 40

# The scan_en port reaches the near SE pins before their own clock at the
# fast corner, and hold repair leaves those ends as they are. A delay at
# the port covers every SE pin at once and costs nothing in function mode.
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_en] \
    -buffer_name scan_en_delay -net_name scan_en_delayed
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage hold_repaired
set insts_hold [llength [$block getInsts]]

# figures
report_line [format "instances: placed %d, tree %+d, setup repair %+d, hold repair %+d" $insts_placed \
  [expr {$insts_tree - $insts_placed}] [expr {$insts_setup - $insts_tree}] [expr {$insts_hold - $insts_setup}]]
report_line [format "buffers: placed %d, final %d" $buffers_placed [count_masters BUF*]]
dict for {corner latencies} [::clock_arrival::sinks clk] {
  set times [lsort -real [dict values $latencies]]
  report_line [format "register latency %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $corner [llength $times] \
    [lindex $times 0] [lindex $times end] [::clock_arrival::mean $latencies]]
}
report_clock_latency >> $report_file
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_design_area >> $report_file
report_checks -corner ss -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -corner ff -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -corner ss -path_delay max -fields {fanout cap slew} >> $report_file
report_checks -corner ff -path_delay min -fields {fanout cap slew} >> $report_file
unset_case_analysis [get_ports scan_en]
report_checks -corner ff -path_delay min -group_path_count 5 -format end >> $report_file
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
check_placement

# the same layout against the base clock
set CLK_PERIOD 980
read_sdc $::env(FLOW_SDC)
report_stage base_clock

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
