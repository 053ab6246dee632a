timing_line repaired

# legalize the new and resized cells; every other cell is locked in place
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set round_changes [count_changes placed]

# nets to route again: new or rewired ones, and those on moved or resized
# cells; a threshold swap in place keeps every pin shape, so its nets stay
set rerouted [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
foreach name [concat [dict get $round_changes moved] [dict get $round_changes resized]] {
  set inst [$block findInst $name]
  if {$name ni [dict get $round_changes moved] && \
      [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
summary_line "nets routed again: [dict size $rerouted]"
global_route -end_incremental

# Detailed routing goes on from the wires that are left. Further calls with
# another seed follow where markers remain, as in the base flow.
set drc_file $out_dir/eco_drc.rpt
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
summary_line "detailed route markers: first call $first_markers, final $markers"

# fill and supplies
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# the tree must come out as it went in
foreach inst $held {
  $inst setDoNotTouch 0
}
set now [cell_table]
foreach {name row} $clock_rows {
  if {![dict exists $now $name] || [dict get $now $name] ne $row} {
    error "clock tree cell or sink $name changed"
  }
}
set round_changes [count_changes final]

# the ends that the round's added, resized and moved cells reach, which
# flat timing reads at FF
set touched_pins {}
foreach kind {added resized moved} {
  foreach name [dict get $round_changes $kind] {
    lappend touched_pins {*}[get_pins -quiet $name/* -filter "direction == output"]
  }
}
set touched_ends {}
if {[llength $touched_pins]} {
  set touched_ends [lsort -unique [lmap pin [get_fanout -from $touched_pins -endpoints_only] {get_full_name $pin}]]
}
set channel [open $out_dir/touched_ends.txt w]
puts $channel [join $touched_ends "\n"]
close $channel
summary_line "ends reached by the round's changes: [llength $touched_ends]"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
set layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
if {[info exists ::env(FLOW_BLOCK_GDS)]} {
  lappend layouts {*}$::env(FLOW_BLOCK_GDS)
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $layouts -allow_empty {fakeram.*|fakeregfile.*} $out_dir/final.gds

# figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $out_dir/final.spef
timing_line extracted
set report_file $out_dir/eco_report.txt
file delete $report_file
if {"ss" in $flow_corners} {
  report_checks -corner ss -path_delay max -group_path_count 10 -format end >> $report_file
}
if {"ff" in $flow_corners} {
  report_checks -corner ff -path_delay min -group_path_count 10 -format end >> $report_file
}
if {"ss" in $flow_corners} {
  report_checks -corner ss -path_delay max -fields {fanout cap slew} >> $report_file
}
unset_case_analysis [get_ports scan_en]
if {"ff" in $flow_corners} {
  report_checks -corner ff -path_delay min -group_path_count 10 -format end >> $report_file
}
summary_line [format "extracted, scan_en free  hold_ff_ps %s" [corner_slack ff min]]
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
summary_line [exec grep -E "^Design area" $report_file]
