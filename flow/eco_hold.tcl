set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
set source_dir $::env(FLOW_SOURCE)
read_db $source_dir/final.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
# FF's hold against FF's own references, which a session of FF alone has
# picked on the same extraction (reference.tcl); SS is loaded beside it
# for its hold and to keep setup
set channel [open $out_dir/reference_ff.txt]
foreach {clock pin} [read $channel] {
  set ::flow_reference($clock) $pin
}
close $channel
if {![info exists ::flow_reference(clk)]} {
  error "reference_ff.txt names no register for clk"
}
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set summary_file $out_dir/eco_summary.txt
file delete $summary_file
proc summary_line {line} {
  upvar #0 summary_file summary_file
  puts $line
  set channel [open $summary_file a]
  puts $channel $line
  close $channel
}

# hold ends below the margin at FF, in function mode and with scan_en free
# The routed layout's extraction can read a few ps worse than the estimate
# on the global routes that hold repair saw. Each such end gets one delay
# buffer in front of its pin, and only those nets are routed again.
# Ports take the move of the budget's reference between this session and
# flat timing on top of it (the specification's Hold repair section).
set margin $::env(FLOW_HOLD_MARGIN)
set port_margin [expr {$margin + $::env(FLOW_OUTPUT_HOLD)}]
set input_margin [dict create ss [expr {$margin + $::env(FLOW_INPUT_HOLD)}] ff [expr {$margin + $::env(FLOW_INPUT_HOLD)}]]
set block [ord::get_db_block]
proc hold_ends {corner margin port_margin} {
  with_output_to_variable text {report_checks -corner $corner -path_delay min -format end -slack_max $port_margin \
    -group_path_count 400 -endpoint_path_count 1}
  set ends {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+[0-9.-]+\s+[0-9.-]+\s+(-?[0-9.]+)} $line -> pin kind slack]} {
      continue
    }
    if {$kind eq "output" || ($kind ne "input" && $slack < $margin)} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Ends reached from an input port take their margin at both corners.
proc input_ends {corner margin} {
  with_output_to_variable text {report_checks -corner $corner -path_delay min -format end -slack_max $margin \
    -from [all_inputs] -group_path_count 400 -endpoint_path_count 1}
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+[0-9.-]+\s+[0-9.-]+\s+(-?[0-9.]+)} $line -> pin kind slack] && $kind ne "output"} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

proc merge_ends {ends more} {
  dict for {pin slack} $more {
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

set ends {}
set input_pins {}
foreach scan_free {0 1} {
  if {$scan_free} {
    unset_case_analysis [get_ports scan_en]
  }
  set ends [merge_ends $ends [hold_ends ff $margin $port_margin]]
  dict for {corner corner_margin} $input_margin {
    set more [input_ends $corner $corner_margin]
    set ends [merge_ends $ends $more]
    set input_pins [merge_ends $input_pins $more]
  }
}
set_case_analysis 0 [get_ports scan_en]
summary_line [format "hold ends at FF under %.1f ps, output ports under %.1f ps, ends from input ports under %.1f ps at SS and %.1f at FF: %d" \
  $margin $port_margin [dict get $input_margin ss] [dict get $input_margin ff] [dict size $ends]]

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set insts_before [cell_count]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}

# only the new buffers move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set touched {}
dict for {pin slack} $ends {
  set name [string map {[ \\[ ] \\]} $pin]
  if {[llength [get_ports -quiet $name]]} {
    # a port's 10 fF load takes a stronger cell, or its slew passes 80 ps
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name hold_eco -net_name hold_eco_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name hold_eco -net_name hold_eco_net]
  }
  summary_line [format "  %s %.1f ps: %s" $pin $slack [get_full_name $buffer]]
  foreach iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
}

# Routing takes a few nets past the slew limit that repair before routing
# left them under (five pins of the top, up to 378 ps at SS in route-4).
# Only the nets that break a limit on the extracted wires are opened to
# repair: with every net open, repair also rebuffered 590 nets over the
# partitions and cost the top 65 ps of setup (route-4).
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports scan_en]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set open_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.e-]+\s+[0-9.e-]+\s+-[0-9.e-]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] && [$block findInst $inst_name] ne "NULL"} {
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  } else {
    set net [[$block findBTerm $pin_name] getNet]
  }
  dict set open_nets [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
if {[dict size $open_nets]} {
  repair_design
}
foreach net $held {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr repaired
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
}
summary_line [format "nets over a slew or capacitance limit: %d, cells added or resized by their repair: %d" \
  [dict size $open_nets] $repaired]

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count 4
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $out_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
summary_line "detailed route markers after the ECO: $markers"

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
summary_line [format "cells added: %d" [expr {[cell_count] - $insts_before}]]

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
set layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
if {[info exists ::env(FLOW_BLOCK_GDS)]} {
  lappend layouts {*}$::env(FLOW_BLOCK_GDS)
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $layouts -allow_empty {fakeram.*|fakeregfile.*} $out_dir/final.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $out_dir/final.spef
# figures at the base clock, with the constraints as first read: read a
# second time in one session, they gave a hold figure (-1.1 ps) that a
# fresh session did not reproduce (+7.1 ps)
summary_line [format "extracted        period_ps %4.0f  wns_ss_ps %7.1f  hold_ff_ps %7.1f" \
  [get_property [get_clocks clk] period] [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
