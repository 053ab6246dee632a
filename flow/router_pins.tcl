# Pins face their partners in the top. Lanes of banks 0 and 2 are on the
# west edge and those of banks 1 and 3 on the east edge, each opposite its
# bank's lane pins (banks 2 and 3 are mirrored, so their lane 0 is the
# lower one), and the link is at the middle of the east edge. Clusters 0 to
# 3 come down through the top's logic above the router onto the north edge,
# 4 to 7 onto the south edge: on the ends of the side edges they crowded
# the vertical channels, which the lanes need. Pins stand two tracks apart
# at the least: at one track the top's router, reaching neighbouring pins
# by vias beside the edge, left 65 shorts and spacing markers there.
proc edge_span {edge from to} {
  upvar core_height core_height
  return $edge:[expr {$from * $core_height}]-[expr {$to * $core_height}]
}
set_io_pin_constraint -pin_names {fwd0_* ret0_*} -region [edge_span left 0.84 1.0]
set_io_pin_constraint -pin_names {fwd1_* ret1_*} -region [edge_span left 0.68 0.84]
set_io_pin_constraint -pin_names {clk rst_n port_enable scan_*} -region [edge_span left 0.32 0.68]
set_io_pin_constraint -pin_names {fwd5_* ret5_*} -region [edge_span left 0.16 0.32]
set_io_pin_constraint -pin_names {fwd4_* ret4_*} -region [edge_span left 0.0 0.16]

set_io_pin_constraint -pin_names {fwd2_* ret2_*} -region [edge_span right 0.84 1.0]
set_io_pin_constraint -pin_names {fwd3_* ret3_*} -region [edge_span right 0.68 0.84]
set_io_pin_constraint -pin_names {link_*} -region [edge_span right 0.42 0.58]
set_io_pin_constraint -pin_names {fwd7_* ret7_*} -region [edge_span right 0.16 0.32]
set_io_pin_constraint -pin_names {fwd6_* ret6_*} -region [edge_span right 0.0 0.16]

# Each cluster port takes a quarter of its edge, in the exchange's pin
# order and two M5 tracks apart, so that the top's cluster pins stand
# straight above or below these. A group of pins can't span the M5 straps,
# so the tracks are counted out here, clear of the straps.
source $flow_dir/cluster_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strap_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m5} {
        lappend strap_boxes [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clearance [expr {round(0.036 * $dbu)}]
set tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  set free 1
  foreach box $strap_boxes {
    if {$x > [lindex $box 0] - $clearance && $x < [lindex $box 1] + $clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set start [expr {round($quarter * $core_width / 4 * $dbu)}]
  set end [expr {round(($quarter + 1) * $core_width / 4 * $dbu)}]
  set slots {}
  set last -1000000
  foreach x $tracks {
    if {$x > $start + $clearance && $x < $end - $clearance && $x - $last >= round(0.096 * $dbu)} {
      lappend slots $x
      set last $x
    }
  }
  foreach {edge cluster y} [list north $quarter $core_height south [expr {$quarter + 4}] 0.0] {
    set names [cluster_pin_order $cluster]
    if {[llength $slots] < [llength $names]} {
      error "cluster $cluster: [llength $slots] free M5 tracks for [llength $names] pins"
    }
    set first [expr {([llength $slots] - [llength $names]) / 2}]
    foreach name $names x [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
      place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] -force_to_die_boundary
    }
  }
}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
