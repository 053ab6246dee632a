source [file join [file dirname [file normalize [info script]]] start.tcl]

# The top on the partitions' ECO views meets 0.943 ns with room to spare,
# so the round gives leakage back instead. Low-threshold data cells whose
# every path keeps over 100 ps of setup at SS move to the regular threshold
# in place, the most slack first, up to 300 of them, under the cap of 4%,
# each kept only while setup at SS stays over 30 ps.
# A swap keeps the cell's footprint and pins, so no net is routed again.
# Repair in general (recover_power) resized and moved 1,412 cells, over the
# cap of 414.
set slack_floor 100.0
set swap_limit 300
set setup_margin 10.0
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> family]} {
    continue
  }
  if {[$db findMaster ${family}_ASAP7_75t_R] eq "NULL"} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst > $slack_floor} {
    lappend candidates [list [$inst getName] $family $worst]
  }
}
# each swap is timed, and taken back if setup at SS falls under 30 ps
set swapped 0
set taken_back 0
foreach row [lsort -real -decreasing -index 2 $candidates] {
  if {$swapped >= $swap_limit} {
    break
  }
  lassign $row name family slack
  replace_cell $name ${family}_ASAP7_75t_R
  if {[worst_slack -max -corner ss] < 3 * $setup_margin} {
    replace_cell $name ${family}_ASAP7_75t_L
    incr taken_back
    continue
  }
  incr swapped
}
summary_line [format "threshold swaps to RVT: %d of %d cells over %.0f ps of setup, %d taken back" \
  $swapped [llength $candidates] $slack_floor $taken_back]
if {[worst_slack -max -corner ss] < $setup_margin} {
  error [format "setup %.1f ps after the swaps, under the margin of %.1f ps" [worst_slack -max -corner ss] $setup_margin]
}

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/finish.tcl
