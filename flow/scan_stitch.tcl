set block [ord::get_db_block]

# chain ports
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}

# Scan flops by clock: the top's pclk flops make the last chain alone, and
# every other chain takes a share of the clk flops.
set pclk_flops {}
if {[llength [get_clocks -quiet pclk]]} {
  foreach cell [all_registers -clock pclk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set pclk_flops [$inst getName] $inst
    }
  }
}
set clk_chains [expr {[dict size $pclk_flops] ? $chain_count - 1 : $chain_count}]
set clk_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $pclk_flops [$inst getName]]} {
    lappend clk_flops $inst
  }
}

# Flops are ordered along rows, turning at each row, and the order is cut
# into equal chains, each a stripe of the block.
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / 2160}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# partition scan inputs that a net reaches, through buffers that repair
# may have put on the way
proc partition_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[partition_inputs $output]
      }
    }
  }
  return $found
}

# A chain goes out from its ports and comes back: on each side of the
# ports' height, rows of flops are taken every other one on the way out
# and the rest on the way back, so that both ends stand near the ports,
# whose budgets time them in function mode too.
proc out_and_back {insts anchor_y} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int(floor(double($y - $anchor_y) / 2160))}] [list $x $inst]
  }
  set above {}
  set below {}
  foreach band [lsort -integer [dict keys $rows]] {
    if {$band >= 0} {
      lappend above $band
    } else {
      set below [linsert $below 0 $band]
    }
  }
  set sequence {}
  foreach side [list $above $below] {
    set outward {}
    set inward {}
    foreach band $side {
      if {[llength $outward] == [llength $inward]} {
        lappend outward $band
      } else {
        set inward [linsert $inward 0 $band]
      }
    }
    lappend sequence {*}$outward {*}$inward
  }
  set ordered {}
  set turn 0
  foreach band $sequence {
    set row [lsort -integer -index 0 [dict get $rows $band]]
    if {$turn % 2} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 1]
    }
    incr turn
  }
  return $ordered
}

proc stitch {block chain insts} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $in_term connect $in_net
  }

  # In the top a chain's port reaches the router's chain; the top's own
  # flops go between them.
  set next_iterms [partition_inputs $in_net]
  if {[llength $next_iterms]} {
    set anchor [[lindex $next_iterms 0] getBBox]
  } else {
    set anchor [$out_term getBBox]
  }
  set previous $in_net
  foreach inst [out_and_back $insts [$anchor yMin]] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[llength $next_iterms]} {
    foreach iterm $next_iterms {
      $iterm disconnect
      $iterm connect $previous
    }
  } else {
    $out_term disconnect
    $out_term connect $previous
  }
}

# Buffers and ties that drove the scan outputs or the partitions' scan
# inputs before stitching drive nothing now; left in, a tie's net keeps the
# name of the port bit it drove and reads as a second driver.
proc remove_dead_drivers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      set loads 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

set ordered [snake_order $clk_flops]
set per_chain [expr {int(ceil(double([llength $ordered]) / $clk_chains))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  stitch $block $chain [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
if {[dict size $pclk_flops]} {
  stitch $block [expr {$chain_count - 1}] [dict values $pclk_flops]
}
set dead [remove_dead_drivers $block]
puts "scan stitch: $dead dead drivers removed, [llength $clk_flops] clk flops in $clk_chains chains of up to $per_chain, [dict size $pclk_flops] pclk flops in one"
