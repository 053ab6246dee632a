# top clock tree
# The clock port has the weak driver of every port, so a root buffer stands
# at the pin. It drives the tree's one root in the middle of the logic strip
# above the router. No wire can cross the router or a bank from east to west
# (the top has only vertical M7 over them), so from the strip every branch
# runs down a vertical channel or along a strip. Below the root the tree
# builder hangs the top's registers and the partitions' clock pins, and it
# clocks each partition's pin early by the insertion delay of its view
# (max_clock_tree_path), so that the partition's registers are clocked with
# the top's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm clk] getFirstPinLocation] found x y
set clock_root [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets clk] \
  -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
  -buffer_name clk_root -net_name clk_trunk]]

set router_box [[$block findInst u_router] getBBox]
set centre_x [expr {double([$router_box xMin] + [$router_box xMax]) / 2 / $dbu}]
set centre_y [expr {(double([$router_box yMax]) + double([[$block getDieArea] yMax])) / 2 / $dbu}]
set trunk_pins {}
foreach iterm [[[[$block findInst $clock_root] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set clock_centre [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $trunk_pins \
  -location [list $centre_x $centre_y] -buffer_name clk_centre -net_name clk_centre]]
set_dont_touch [get_cells [list $clock_root $clock_centre]]
detailed_placement

set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30 -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set insts_tree [llength [$block getInsts]]

# balance between the top's registers and each partition's, at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
foreach {corner view} {ss slow ff fast} {
  set arrivals [dict create top [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] $corner]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set lef [lsearch -inline $::env(FLOW_BLOCK_LEFS) */[$master getName].lef]
    set channel [open [file join [file dirname $lef] insertion_$view.txt]]
    set insertion [string trim [read $channel]]
    close $channel
    dict set arrivals [$inst getName] [expr {[pin_arrival [get_pins [$inst getName]/clk] $corner] + $insertion}]
  }
  report_line [format "clock balance at %s: %s" $corner \
    [join [dict values [dict map {name arrival} $arrivals {format "%s %.1f" $name $arrival}]] ", "]]
}
