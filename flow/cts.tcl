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
# arrival. Repair follows in sessions of one corner each (repair.tcl).
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage tree
report_line [format "instances: placed %d, tree %+d" $insts_placed [expr {[llength [$block getInsts]] - $insts_placed}]]
report_line [format "buffers: placed %d, tree %d" $buffers_placed [count_masters BUF*]]
report_clock_latency >> $report_file
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_design_area >> $report_file
check_placement

write_db $out_dir/tree.odb
