source [file join [file dirname [file normalize [info script]]] start.tcl]

# hold padding that each corner's own timing does not need
# The base flow repaired hold with both corners in one session, where the
# port budgets count from one register for both corners. At global route
# that register clocked 81 ps after the mean arrival at FF, so the link
# outputs read -23 ps of hold there and +25 ps in a session of FF alone,
# and took up to six buffers each. This session has both corners too, so
# the slacks come from one session for each corner (census_ss.txt,
# census_ff.txt), and only the buffers' own delays are read here.
set cushion 3.0
set output_margin 60.0
set input_margin [dict create ss 50.0 ff 40.0]
set end_margin 8.0
set census_limit 400.0

set census [dict create]
set from_inputs [dict create]
foreach corner {ss ff} {
  set channel [open $out_dir/census_$corner.txt]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "hold"} {
      lassign $line kind pin slack reached
      dict set census $corner $pin $slack
      if {$reached} {
        dict set from_inputs $pin 1
      }
    } elseif {[lindex $line 0] eq "reference"} {
      summary_line "census $corner: reference of [lindex $line 1] [lindex $line 2]"
    }
  }
  close $channel
  if {![dict exists $census $corner] || [dict size [dict get $census $corner]] == 0} {
    error "census_$corner.txt holds no hold ends"
  }
}

proc is_port {pin} {
  return [expr {[string first / $pin] < 0}]
}

proc end_margin {pin corner} {
  upvar #0 output_margin output_margin input_margin input_margin end_margin end_margin from_inputs from_inputs
  if {[is_port $pin]} {
    return $output_margin
  }
  if {[dict exists $from_inputs $pin]} {
    return [dict get $input_margin $corner]
  }
  return $end_margin
}

# room for lost delay at each end and corner; an end missing from the
# census has at least the census limit
proc room {pin corner} {
  upvar #0 census census census_limit census_limit cushion cushion
  set slack $census_limit
  if {[dict exists $census $corner $pin]} {
    set slack [dict get $census $corner $pin]
  }
  return [expr {$slack - [end_margin $pin $corner] - $cushion}]
}

# the early arrival through a buffer, at one corner
proc early_delay {inst corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $inst/A]}
  set before [regexp -all -inline {[rf] (-?[0-9.]+):} $text]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $inst/Y]}
  set after [regexp -all -inline {[rf] (-?[0-9.]+):} $text]
  set worst 0.0
  foreach {match start} $before {match end} $after {
    if {$start ne "" && $end ne ""} {
      set worst [expr {max($worst, $end - $start)}]
    }
  }
  return $worst
}

# hold buffers in front of an end, walking back over buffers
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc hold_buffers {pin pattern} {
  set block [ord::get_db_block]
  if {[is_port $pin]} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [[$block findITerm $pin] getNet]
  }
  set found {}
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    # a port's 10 fF load keeps its strong driver, or its slew passes 80 ps
    if {[regexp $pattern [$inst getName]] && ![llength [$net getBTerms]]} {
      lappend found [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Outputs short of setup come first: the link outputs read 28 ps here and
# 0.7 ps in flat timing, whose budgets count from a partition's register.
# The ends that the top's hold ECO padded come next, within the cap.
set setup_limit 100.0
set short {}
set channel [open $out_dir/census_ss.txt]
foreach line [split [read $channel] "\n"] {
  lassign $line kind pin slack
  if {$kind eq "setup" && [is_port $pin] && $slack < $setup_limit} {
    lappend short $pin
  }
}
close $channel
set first {}
foreach pin $short {
  lappend first {*}[hold_buffers $pin {^hold[0-9]+$}]
}
set second {}
dict for {pin slack} [dict get $census ff] {
  if {[is_port $pin] || [dict exists $from_inputs $pin]} {
    lappend second {*}[hold_buffers $pin {^hold_eco[0-9]*$}]
  }
}
set first [lsort -unique $first]
set second [lsort -unique $second]
summary_line [format "hold buffers before %d outputs under %.0f ps of setup: %d; before the hold ECO's ends: %d" \
  [llength $short] $setup_limit [llength $first] [llength $second]]

# largest delays first, while every end in the buffer's fanout keeps its
# margin at both corners
set base_cells 0
dict for {name row} $base_table {
  incr base_cells [logic_cell [lindex $row 0]]
}
set budget [expr {int(0.9 * $touch_cap * $base_cells)}]
set removed {}
set lost [dict create]
foreach group [list $first $second] {
  set rows {}
  foreach name $group {
    lappend rows [list $name [early_delay $name ss] [early_delay $name ff]]
  }
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name delay_ss delay_ff
    if {[llength $removed] >= $budget} {
      break
    }
    set ends {}
    foreach end [get_fanout -from [get_pins $name/Y] -endpoints_only] {
      lappend ends [get_full_name $end]
    }
    set fits [llength $ends]
    foreach end $ends {
      foreach {corner delay} [list ss $delay_ss ff $delay_ff] {
        set used [expr {[dict exists $lost $corner $end] ? [dict get $lost $corner $end] : 0.0}]
        if {$used + $delay > [room $end $corner]} {
          set fits 0
        }
      }
    }
    if {!$fits} {
      continue
    }
    foreach end $ends {
      foreach {corner delay} [list ss $delay_ss ff $delay_ff] {
        set used [expr {[dict exists $lost $corner $end] ? [dict get $lost $corner $end] : 0.0}]
        dict set lost $corner $end [expr {$used + $delay}]
      }
    }
    lappend removed $name
  }
}
summary_line "hold buffers taken out: [llength $removed] (at most $budget)"
foreach end [lsort [dict keys [dict get $lost ff]]] {
  summary_line [format "  %s: %.1f ps at SS and %.1f ps at FF taken out" $end \
    [dict get $lost ss $end] [dict get $lost ff $end]]
}

# with no names the command takes out every buffer, the clock tree's too
if {[llength $removed]} {
  remove_buffers {*}$removed
}

source $eco_dir/finish.tcl
