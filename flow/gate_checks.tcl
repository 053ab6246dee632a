# landing checks on the placed database: every endpoint constrained, every
# macro legal, every supply pin connected
set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/place.odb
source $flow_dir/timing.tcl

set failures {}
set block [ord::get_db_block]

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out_dir/check_setup.txt
set channel [open $out_dir/check_setup.txt]
set text [read $channel]
close $channel
if {[regexp -nocase {unconstrained endpoint} $text]} {
  lappend failures "unconstrained endpoints (see check_setup.txt)"
}

# macros inside the core, on the manufacturing grid, not overlapping
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "$open_supplies supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "gate checks passed: [llength $boxes] macros, supplies connected, every endpoint constrained"
