set skip_netlist 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set source_dir $::env(ECO_SOURCE)
set round $::env(ECO_ROUND)
set base_table_file $::env(ECO_BASE_TABLE)
read_db $source_dir/final.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD $::env(ECO_PERIOD_PS)
read_sdc $::env(FLOW_SDC)

# the timing ECO may use SLVT within the 25% cap, which the count below
# holds; the narrow and pass-gate cells stay barred
unset_dont_use *_ASAP7_75t_SL
set slvt_cap 0.25
set touch_cap 0.04

# a lower cap is given only to show that the count stops a round
if {[info exists ::env(ECO_TOUCH_CAP)]} {
  set touch_cap $::env(ECO_TOUCH_CAP)
}

# parasitics of the routed source, for each corner of the session
foreach corner $flow_corners {
  read_spef -corner $corner $source_dir/final.spef
}

set summary_file $out_dir/eco_summary.txt
file delete $summary_file
proc summary_line {line} {
  upvar #0 summary_file summary_file
  puts $line
  set channel [open $summary_file a]
  puts $channel $line
  close $channel
}

# a corner that the session has not loaded reads n/a
proc corner_slack {corner delay} {
  upvar #0 flow_corners flow_corners
  if {$corner ni $flow_corners} {
    return "    n/a"
  }
  return [format %7.1f [worst_slack -$delay -corner $corner]]
}

proc timing_line {stage} {
  upvar #0 flow_corners flow_corners
  set tns "      n/a"
  if {"ss" in $flow_corners} {
    set tns [format %9.1f [total_negative_slack -max -corner ss]]
  }
  summary_line [format "%-16s period_ps %4.0f  wns_ss_ps %s  tns_ss_ps %s  hold_ff_ps %s  hold_ss_ps %s" \
    $stage [get_property [get_clocks clk] period] [corner_slack ss max] $tns \
    [corner_slack ff min] [corner_slack ss min]]
}

# cells by name: master, place and orientation, fillers left out
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    dict set table [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc write_table {table file} {
  set channel [open $file w]
  dict for {name row} $table {
    puts $channel [list $name {*}$row]
  }
  close $channel
}

proc read_table {file} {
  set table [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 5} {
      dict set table [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return $table
}

# the clock trees from the clock ports down to their sinks: buffers,
# inverters and clock gates, then the registers and macros that they clock
proc clock_tree_cells {ports} {
  set block [ord::get_db_block]
  set tree {}
  set sinks {}
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks [$inst getName]
        continue
      }
      lappend tree [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $tree] [lsort -unique $sinks]]
}

# added, removed, resized and moved cells of one table against another
proc compare_tables {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name row} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $row 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $old 1 end] ne [lrange $row 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name row} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc logic_cell {master} {
  return [expr {![regexp {^(FILLER|TAPCELL|DECAP)} $master]}]
}

# The cap counts every instance that differs from the base database, over
# all rounds: a cell resized and moved counts once.
proc count_changes {stage} {
  upvar #0 before before base_table base_table touch_cap touch_cap slvt_cap slvt_cap
  set now [cell_table]
  set round_changes [compare_tables $before $now]
  set total_changes [compare_tables $base_table $now]
  set touched {}
  foreach kind {added removed resized moved} {
    lappend touched {*}[dict get $total_changes $kind]
  }
  set touched [llength [lsort -unique $touched]]
  set base_cells 0
  dict for {name row} $base_table {
    incr base_cells [logic_cell [lindex $row 0]]
  }
  set cap [expr {int(floor($touch_cap * $base_cells))}]
  set cells 0
  set slvt 0
  set db [ord::get_db]
  dict for {name row} $now {
    set master [lindex $row 0]
    if {![logic_cell $master] || [[$db findMaster $master] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  summary_line [format "%-16s round: added %d removed %d resized %d moved %d" $stage \
    [llength [dict get $round_changes added]] [llength [dict get $round_changes removed]] \
    [llength [dict get $round_changes resized]] [llength [dict get $round_changes moved]]]
  summary_line [format "%-16s all rounds: added %d removed %d resized %d moved %d, touched %d of %d instances (%.2f%%), cap %d" \
    $stage [llength [dict get $total_changes added]] [llength [dict get $total_changes removed]] \
    [llength [dict get $total_changes resized]] [llength [dict get $total_changes moved]] \
    $touched $base_cells [expr {100.0 * $touched / $base_cells}] $cap]
  summary_line [format "%-16s slvt %d of %d standard cells (%.2f%%), cap %.0f%%" $stage $slvt $cells \
    [expr {100.0 * $share}] [expr {100.0 * $slvt_cap}]]
  if {$touched > $cap} {
    error "ECO touches $touched instances, over the cap of $cap"
  }
  if {$share > $slvt_cap} {
    error [format "SLVT share %.2f%% is over the cap" [expr {100.0 * $share}]]
  }
  return $round_changes
}

# pins of each signal net, to find the nets that the edits rewire
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# tables of the base and of this round's source
set before [cell_table]
set pins_before [net_pins]
if {$round == 1} {
  write_table $before $base_table_file
}
set base_table [read_table $base_table_file]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
lassign [clock_tree_cells [lsort -unique $clock_ports]] clock_cells clock_sinks
set clock_rows {}
foreach name [concat $clock_cells $clock_sinks] {
  lappend clock_rows $name [dict get $before $name]
}
summary_line [format "clock tree: %d cells, %d sinks" [llength $clock_cells] [llength $clock_sinks]]
timing_line source

# The tree's cells and its sinks keep their masters and places, since the
# tree is frozen: repair works on the data paths alone.
set block [ord::get_db_block]
set held {}
foreach name [concat $clock_cells $clock_sinks] {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# signal layers of the base flow; above them lies only the grid
if {$level eq "top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# edits on incremental global routes, without fillers
remove_fillers
global_route -start_incremental
