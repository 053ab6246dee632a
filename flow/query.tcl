proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard cells as placed, with every plain flop counted as its scan twin
proc placed_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# {gate instance name, SRAM clock pin} of every SRAM clock pin; an SRAM
# clock pin that no clock gate drives stops the flow
proc sram_clock_gates {block} {
  set clock_pins {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk}}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} {
      continue
    }
    foreach pin_name [dict get $clock_pins $master] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "SRAM clock pin [$inst getName]/$pin_name is not driven by a clock gate"
      }
      dict set gates [[$driver getInst] getName] $iterm
    }
  }
  return $gates
}
