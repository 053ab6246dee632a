# Slack census of a routed level at one corner, in a session of that
# corner alone, on the layout's own extracted parasitics: worst slack and
# total negative slack, the ends under a limit counted by class and by
# slack bin, and the worst path of each class with what it is made of.
# Setup is read at SS and hold at FF. Times are in the constraints' unit, ps. The speed grade's first record and
# its rounds read their ends so.
set skip_netlist 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[llength $flow_corners] != 1} {
  error "the census runs with one corner loaded, not '$flow_corners'"
}
set corner [lindex $flow_corners 0]
set layout_dir $::env(FLOW_LAYOUT)
foreach file [list $layout_dir/final.odb $layout_dir/final.spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty $file"
  }
}
read_db $layout_dir/final.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD $::env(FLOW_PERIOD_PS)
read_sdc $::env(FLOW_SDC)
read_spef $layout_dir/final.spef

# setup at SS, hold at FF; ends up to the limit are listed, so that those
# short of a round's margin are counted too
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set limit [expr {[info exists ::env(CENSUS_LIMIT_PS)] ? $::env(CENSUS_LIMIT_PS) : 10}]
set bins [expr {$delay eq "max" ? {-20 -10 -5 0 5 10} : {-10 -5 0 2 5 10}}]
set out_file $out_dir/census_$corner.txt
set channel [open $out_file w]

proc census_line {line} {
  upvar #0 channel channel
  puts $line
  puts $channel $line
}

set sram_masters_all {fakeregfile_128x64 fakeram_256x64}
proc pin_instance {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL" || $object eq ""} {
    return ""
  }
  return [lindex $object 0]
}
# class of a path end from its startpoint and endpoint
proc end_class {path_end} {
  upvar #0 sram_masters_all srams
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
  set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]
  if {$start_port} {
    return input_port
  }
  if {$end_port} {
    return output_port
  }
  set start_cell [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]
  set end_cell [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]
  if {$start_cell in $srams} {
    return sram_output
  }
  if {$end_cell in $srams} {
    return sram_input
  }
  if {[string match ICG* $end_cell] || [string match *clkgate* $end_name]} {
    return clock_gate_enable
  }
  if {[string match nrx_* $start_cell]} {
    return partition_output
  }
  if {[string match nrx_* $end_cell]} {
    return partition_input
  }
  return register
}

set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -unique_paths_to_endpoint]
set counts [dict create]
set worst [dict create]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set class [end_class $path_end]
  set bin "over [lindex $bins end]"
  for {set i [expr {[llength $bins] - 1}]} {$i >= 0} {incr i -1} {
    if {$slack < [lindex $bins $i]} {
      set bin "under [lindex $bins $i]"
    }
  }
  dict incr counts "$class|$bin"
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path_end]
  }
}

set period [get_property [get_clocks clk] period]
census_line [format "census %s %s period_ps %.0f  worst_ps %7.1f  tns_ps %9.1f  ends under %s ps: %d" \
  $corner [expr {$delay eq "max" ? "setup" : "hold"}] $period \
  [worst_slack -$delay -corner $corner] \
  [expr {$delay eq "max" ? [total_negative_slack -max -corner $corner] : 0.0}] \
  $limit [llength $paths]]
set classes {register input_port output_port sram_input sram_output clock_gate_enable partition_input partition_output}
set bin_names {}
foreach edge $bins {
  lappend bin_names "under $edge"
}
census_line [format "%-18s %s" class [join [lmap b $bin_names {format %9s [lindex $b 1]}] ""]]
foreach class $classes {
  set row {}
  set total 0
  foreach bin $bin_names {
    set count [expr {[dict exists $counts "$class|$bin"] ? [dict get $counts "$class|$bin"] : 0}]
    lappend row [format %9d $count]
  }
  census_line [format "%-18s %s" $class [join $row ""]]
}
census_line "bins count each end under its upper edge and at or above the edge before it"

set worst_ends {}
# the worst path of each class: launch, cells and wire
foreach class $classes {
  if {![dict exists $worst $class]} {
    continue
  }
  lassign [dict get $worst $class] slack path_end
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set stages 0
  set rows {}
  foreach point [get_property $path_end points] {
    lappend rows [list [get_property $point arrival] [get_full_name [get_property $point pin]]]
  }
  # points in order of arrival, from the start's clock pin to the end; a
  # step into an output pin is a cell's delay (the start's clock to output
  # among them), a step into an input pin a wire's
  set rows [lsort -real -index 0 $rows]
  foreach row $rows {
    lassign $row arrival name
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set is_port [expr {[llength [get_ports -quiet $name]] > 0}]
      set output [expr {!$is_port && [get_property [get_pins $name] direction] eq "output"}]
      if {$output} {
        set cell_delay [expr {$cell_delay + $step}]
        incr stages
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  set launch [lindex $rows 0 0]
  set arrival [lindex $rows end 0]
  census_line [format "worst %-18s %7.1f ps  %s -> %s" $class $slack $start $end]
  # the parts must add up to the data arrival, or they are not given
  set data_arrival [get_property $path_end arrival]
  if {[llength $rows] < 2 || abs($launch + $cell_delay + $wire_delay - $data_arrival) > 0.5} {
    census_line "      composition not read from the path's points; see the path report"
  } else {
    census_line [format "      launch %6.1f  cells %6.1f in %d  wire %6.1f  arrival %6.1f ps" \
      $launch $cell_delay $stages $wire_delay $data_arrival]
  }
  lappend worst_ends $end
}
close $channel
# the worst path of each class in full, in a file of its own
set paths_file $out_dir/census_${corner}_paths.txt
file delete $paths_file
foreach end $worst_ends {
  report_checks -path_delay $delay -corner $corner -to $end -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $paths_file
}
