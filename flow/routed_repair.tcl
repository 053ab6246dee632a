# Hold repair of the routed top on extracted wires, in place of repair on
# global routes, in one pass as a timing ECO does it. There, the estimate of the top's long clock branches ran
# late at the capturing registers: a gated branch of the clock domain
# crossing read 100 ps on one buffer at global route, FF alone gave -57.6
# ps of hold, and the repair added 1,562 buffers, most of which extraction
# of the routed top no longer needs (census-2). FF's hold is timed against
# FF's own references, picked on the same extraction by a session of FF
# alone (reference.tcl); SS is loaded beside it for its hold and to keep
# setup. Ports take their extra margin beyond it.
set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/route.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD 943
set channel [open $out_dir/reference_ff.txt]
foreach {clock pin} [read $channel] {
  set ::flow_reference($clock) $pin
}
close $channel
if {![info exists ::flow_reference(clk)]} {
  error "reference_ff.txt names no register for clk"
}
set hold_margin $::env(FLOW_HOLD_MARGIN)
set ::flow_input_hold $::env(FLOW_INPUT_HOLD)
set ::flow_output_hold $::env(FLOW_OUTPUT_HOLD)
read_sdc $::env(FLOW_SDC)

if {$level eq "top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
set summary_file $out_dir/route_summary.txt
proc summary_line {line} {
  upvar #0 summary_file summary_file
  puts $line
  set channel [open $summary_file a]
  puts $channel $line
  close $channel
}
proc stage_line {stage} {
  set function_hold [worst_slack -min -corner ff]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [worst_slack -min -corner ff]
  set_case_analysis 0 [get_ports scan_en]
  summary_line [format "%-16s period_ps %4.0f  wns_ss_ps %7.1f  tns_ss_ps %9.1f  hold_ff_ps %7.1f  hold_ff_scan_ps %7.1f  hold_ss_ps %7.1f  insts %d" \
    $stage [get_property [get_clocks clk] period] [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    $function_hold $shift_hold [worst_slack -min -corner ss] [llength [[ord::get_db_block] getInsts]]]
}

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
stage_line routed

# one pass of hold repair with scan_en free, so that the shift paths are
# padded too; every cell that stands is locked, so only new cells are
# placed, and only the nets whose pins changed are routed again
set block [ord::get_db_block]
proc cell_rows {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set rows [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $rows
}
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
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set rows_before [cell_rows]
set pins_before [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
set rows_after [cell_rows]
dict for {name row} $rows_after {
  if {[dict exists $rows_before $name] && [dict get $rows_before $name] ne $row} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
summary_line [format "hold repair on the routed level: %d cells added, %d nets routed again" \
  [expr {[dict size $rows_after] - [dict size $rows_before]}] [dict size $rerouted]]

set_thread_count 4
set drc_file $out_dir/routed_repair_drc.rpt
proc count_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
detailed_route -output_drc $drc_file -droute_end_iter 64 -droute_time_limit 900 -verbose 1
set first_markers [count_markers $drc_file]
set markers $first_markers
for {set seed 1} {$markers > 0 && $seed <= 4} {incr seed} {
  detailed_route -output_drc $drc_file -droute_end_iter 64 -droute_time_limit 900 -verbose 1 -or_seed $seed
  set markers [count_markers $drc_file]
}
summary_line "detailed route markers after hold repair: first call $first_markers, final $markers"

extract_parasitics {*}$extract_args -for_timing
stage_line routed_repaired

write_db $out_dir/route_repaired.odb
write_def $out_dir/route_repaired.def
