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

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc sram_pin_name {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_transition {pin} {
  get_property $pin slew_max
}

# a gate on the first row beside its SRAM pin, for the legalizer to settle
proc place_beside_pin {block gate x y} {
  set best_row NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_row eq "NULL" || $gap < $best_gap} {
      set best_row $row
      set best_gap $gap
    }
  }
  set box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]
  $gate setOrient [$best_row getOrient]
  $gate setLocation [expr {[$box xMin] + 2 * $site_width}] [$box yMin]
  $gate setPlacementStatus PLACED
}

# A few valid and credit inputs reach their reset gate straight from the
# port, and at the top the cluster inputs reach the router's pins. Each
# such input gets a buffer of its own at the port, kept from repair. At the
# top a flop counts as logic too, as it does for the electrical check, so
# that presetn is buffered before the first stage of its synchronizer. The
# partitions' inputs that meet a flop (200 in the bank, 758 in the router)
# are left to their later repair, which buffers them.
set bare_pattern [expr {$level eq "top" ? {^BUF} : {^(BUF|SDF|DFF)}}]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp $bare_pattern [$master getName]]} {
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
  # Every SRAM clock pin is driven by a gate of its own. The gates are taken
  # off the clock before the tree, since the tree builder would hang them on
  # its leaves and clock each SRAM a gate delay after the registers. Each
  # gate is moved beside its SRAM pin and fed after the tree from the tree
  # point that lands the SRAM where release 1.2 clocked it. Flops fed
  # straight from the port mark the ungated leaves.
  set clock_net [$block findNet clk]
  set ungated_flops {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend ungated_flops $iterm
    }
  }
  set sram_gates [sram_clock_gates $block]
  if {$level eq "bank" && [dict size $sram_gates] == 0} {
    error "no SRAM found behind a clock gate in the bank"
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {gate_name sram_pin} $sram_gates {
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] disconnect
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    place_beside_pin $block $gate $pin_x $pin_y
  }
  detailed_placement

  # tree, with its wires estimated on M5
  # The platform takes clock wires at 51 ohm/um, where M5 has 19.
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -max_skew 30 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set insts_tree [llength [$block getInsts]]

  # Candidate feeds of a gate are the tree nets from the leaf nearest its
  # SRAM pin up to the root. A gate hung straight on a net near the root
  # loaded its long wire and threw the tree's skew from 19 to 60 ps, so each
  # gate takes a buffer of its own, which stands at the feed's driver and
  # drives the wire to the gate. The buffer is tried on each candidate in
  # each size, and keeps the pair that clocks its SRAM nearest the target at
  # both corners.
  set ::clock_tree_built 1
  set CLK_PERIOD 943
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set sinks [::clock_arrival::sinks clk]
  # Release 1.2 clocked its SRAM pins 12.8 ps after the register mean at SS
  # and 11.4 ps after it at FF, on average once the tree was repaired, and
  # its hold repair was sized for that.
  set target(ss) [expr {[::clock_arrival::mean [dict get $sinks ss]] + 12.8}]
  set target(ff) [expr {[::clock_arrival::mean [dict get $sinks ff]] + 11.4}]
  set feeds {}
  set feed_masters {}
  foreach name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    lappend feed_masters [[ord::get_db] findMaster $name]
  }
  set feed_index 0
  dict for {gate_name sram_pin} $sram_gates {
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set best_distance -1
    foreach flop_pin $ungated_flops {
      lassign [$flop_pin getAvgXY] found flop_x flop_y
      set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set leaf [$flop_pin getNet]
      }
    }
    set chain [list $leaf]
    while 1 {
      set driver [[lindex $chain end] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[$parent getFirstOutput] eq "NULL"} {
        break
      }
      lappend chain $parent
    }
    set buffer [odb::dbInst_create $block [lindex $feed_masters end] sram_clkbuf_$feed_index]
    set branch [odb::dbNet_create $block sram_clk_$feed_index]
    incr feed_index
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    [[$block findInst $gate_name] findITerm CLK] connect $branch
    set buffer_input [$buffer findITerm A]
    set best_error -1
    foreach net $chain {
      set driver [[$net getFirstOutput] getInst]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      $buffer_input disconnect
      $buffer_input connect $net
      foreach master $feed_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error 0.0
        foreach corner {ss ff} {
          set error [expr {$error + ([pin_arrival [sram_pin_name $sram_pin] $corner] - $target($corner)) ** 2}]
        }
        if {$best_error < 0 || $error < $best_error} {
          set best_error $error
          set best_net $net
          set best_master $master
        }
      }
    }
    $buffer swapMaster $best_master
    $buffer setLocation {*}[[[$best_net getFirstOutput] getInst] getLocation]
    $buffer_input disconnect
    $buffer_input connect $best_net
    dict set feeds $gate_name [list $best_net [lsearch -exact $chain $best_net] [$best_master getName]]
  }
}

estimate_parasitics -placement
repair_clock_tree -max_skew 30
detailed_placement

# The scan enable nets are repaired again once the tree is in place, since
# the repair sessions below never repair them: scan_en is held in function
# mode, and the estimate leaves out the wires of held nets. Slews aim a
# fifth under the limits, because extraction of the routed top read the
# loader's worst SE pin 36 ps above this stage's estimate (296 ps here,
# 332 ps routed).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Port budgets follow the tree: the constraints are read again with the
# tree built, so that each budget counts from the register nearest the mean
# arrival. Repair follows in sessions of one corner each (repair.tcl).
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage tree
# each SRAM against the register mean, and its enable, before repair
if {$level ne "top"} {
  set sinks [::clock_arrival::sinks clk]
  set registers [::clock_arrival::mean [dict get $sinks ss]]
  set registers_ff [::clock_arrival::mean [dict get $sinks ff]]
  dict for {gate_name sram_pin} $sram_gates {
    lassign [dict get $feeds $gate_name] net levels master
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    lassign [[[$block findInst $gate_name] findITerm GCLK] getAvgXY] found gate_x gate_y
    set pin [sram_pin_name $sram_pin]
    report_line [format "sram %-44s feed %-22s %d above leaf through %s  branch_um %5.1f  arrival_ss_ps %6.1f (%+5.1f)  arrival_ff_ps %6.1f (%+5.1f)  gate_clock_ss_ps %6.1f  transition_ps %5.1f  enable_slack_ps %6.1f" \
      [get_full_name $pin] [$net getName] $levels $master [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}] \
      [pin_arrival $pin ss] [expr {[pin_arrival $pin ss] - $registers}] \
      [pin_arrival $pin ff] [expr {[pin_arrival $pin ff] - $registers_ff}] \
      [pin_arrival [get_pins $gate_name/CLK] ss] [pin_transition $pin] [get_property [get_pins $gate_name/ENA] slack_max]]
  }
}
report_line [format "instances: placed %d, tree %+d" $insts_placed [expr {[llength [$block getInsts]] - $insts_placed}]]
report_line [format "buffers: placed %d, tree %d" $buffers_placed [count_masters BUF*]]
report_clock_latency >> $report_file
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_design_area >> $report_file
check_placement

write_db $out_dir/tree.odb
