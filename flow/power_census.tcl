set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set out_dir $::env(POWER_OUT)
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set held_high [expr {[info exists ::env(POWER_HELD_HIGH)] ? $::env(POWER_HELD_HIGH) : ""}]
set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : ""}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc census_fail {message} {
  flush stdout
  puts stderr "POWER CENSUS FAIL: $message"
  exit 1
}

# a missing input is a failure, never a smaller figure
foreach file [list $database $spef $sdc {*}$block_libs {*}$activity_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    census_fail "missing or empty $file"
  }
}
file mkdir $out_dir
foreach name {instances.tsv sram_pins.tsv session.txt} {
  file delete $out_dir/$name
}

# typical corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*] 0]
  }
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

set time_scale [sta::unit_scale time]

if {$activity_file ne ""} {
  # The file is a table of pin and port activities (density per second,
  # duty) ended by the loop that applies it; only the table is read.
  set activity [dict create]
  set channel [open $activity_file]
  set number 0
  set table_ended 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "foreach *" $line]} {
      set table_ended 1
      continue
    }
    if {[string match {set "::so::activity(*} $line]} {
      if {$table_ended} {
        census_fail "$activity_file:$number: activity after the end of the table"
      }
      if {[catch {llength $line} words] || $words != 3
          || ![regexp {^::so::activity\((.+)\)$} [lindex $line 1] -> name]
          || [llength [lindex $line 2]] != 2
          || ![string is double -strict [lindex $line 2 0]]
          || ![string is double -strict [lindex $line 2 1]]} {
        census_fail "$activity_file:$number: line not parsed"
      }
      dict set activity $name [lindex $line 2]
      continue
    }
    if {!$table_ended} {
      census_fail "$activity_file:$number: line not parsed"
    }
  }
  close $channel
  if {![dict size $activity]} {
    census_fail "$activity_file holds no activity"
  }

  # The tool prices a clock pin at its clock's period, whatever activity the
  # pin is given, so the clock takes the period that the workload measured
  # (944.0 ps in the ECO's workload against the constraint's 943).
  if {[dict exists $activity clk]} {
    set ::CLK_PERIOD [expr {2.0 / ([lindex [dict get $activity clk] 0] * $time_scale)}]
  }
}

# routed database, constraints and parasitics
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set cells [get_cells *]
if {![llength $cells]} {
  census_fail "$database holds no instances"
}

if {$activity_file ne ""} {
  set case workload

  # every signal pin of a cell with a timing view, and every port, takes its
  # activity from the table
  set annotated 0
  set missing {}
  foreach cell $cells {
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      set name [string map {\\ {} / .} [get_full_name $pin]]
      if {![dict exists $activity $name]} {
        lappend missing $name
        continue
      }
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * $time_scale}] -duty $duty
      incr annotated
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $time_scale}] -duty $duty
    incr annotated
  }
  if {[llength $missing]} {
    census_fail "[llength $missing] pins have no activity in $activity_file, such as [lindex $missing 0]"
  }
  set activity_note "$annotated pins and ports from [file normalize $activity_file]"
} else {
  set case idle

  # no traffic: the clocks run at their constraint's period, every other
  # input is held (reset ports high, the rest low) and the tool propagates
  # the rest, register outputs included
  set held {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set duty [expr {[lsearch -exact $held_high $name] >= 0 ? 1 : 0}]
    set_power_activity -input_ports $port -density 0 -duty $duty
    lappend held "$name=$duty"
  }
  if {![llength $held]} {
    census_fail "no input port to hold"
  }
  set activity_note "[llength $held] inputs held, high: $held_high"
}

# clock tree: buffers, inverters and clock gates reached from a clock source
set clock_cells [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [get_nets -quiet -of_objects $source]
  }
}
if {![llength $nets]} {
  census_fail "no clock source in $sdc"
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    set view [get_lib_cells -quiet -of_objects $cell]
    if {$view eq ""} {
      continue
    }
    if {[get_property $view is_buffer] || [get_property $view is_inverter] || [get_property $view is_clock_gate]} {
      dict set clock_cells $name 1
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set driven [get_nets -quiet -of_objects $output]
        if {$driven ne ""} {
          lappend nets $driven
        }
      }
    }
  }
}

# power of every instance, by class
set scene [sta::cmd_scene]
set channel [open $out_dir/instances.tsv.part w]
puts $channel "instance\tmaster\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set srams {}
set registers {}
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set view [get_lib_cells -quiet -of_objects $cell]
  if {$master in $sram_masters} {
    set class sram
    lappend srams $cell
  } elseif {$view eq ""} {
    set class physical
  } elseif {[get_property $view is_macro]} {
    set class block
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } elseif {[get_property $view is_sequential]} {
    set class register
    lappend registers $cell
  } else {
    set class other
  }
  if {$view eq ""} {
    set figures {0 0 0 0}
  } else {
    set figures [sta::instance_power $cell $scene]
  }
  puts $channel [join [list [string map {\\ {}} $name] $master $class {*}$figures] \t]
}
close $channel

# activity and slew at every signal pin of the srams, for their split by pin
set channel [open $out_dir/sram_pins.tsv.part w]
puts $channel "instance\tmaster\tpin\tdirection\tdensity_per_s\tduty\torigin\tslew_rise_s\tslew_fall_s"
foreach cell $srams {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    puts $channel [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
      [get_property $pin lib_pin_name] [get_property $pin direction] $density $duty $origin \
      [expr {[get_property $pin slew_max_rise] * $time_scale}] \
      [expr {[get_property $pin slew_max_fall] * $time_scale}]] \t]
  }
}
close $channel

# register outputs that toggle: the propagated part of the no-traffic case
set toggling 0
set outputs 0
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr toggling
    }
  }
}

# session and the tool's own design total
set channel [open $out_dir/session.txt.part w]
puts $channel "case\t$case"
puts $channel "database\t[file normalize $database]"
puts $channel "spef\t[file normalize $spef]"
puts $channel "sdc\t[file normalize $sdc]"
puts $channel "activity\t$activity_note"
set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_full_name $clock]=[get_property $clock period]"
}
puts $channel "clock_periods\t$periods"
puts $channel "clock_cells\t[dict size $clock_cells]"
puts $channel "srams\t[llength $srams]"
puts $channel "register_outputs\t$toggling of $outputs toggle"
puts $channel "design_power_w\t[lrange [sta::design_power $scene] 0 3]"
close $channel

foreach name {instances.tsv sram_pins.tsv session.txt} {
  file rename -force $out_dir/$name.part $out_dir/$name
}
puts "power census $case of [file tail [file dirname $database]]: [llength $cells] instances, [llength $srams] srams, [dict size $clock_cells] clock cells"
