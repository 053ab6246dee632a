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

set_io_pin_constraint -pin_names {cluster0_* cluster1_* cluster2_* cluster3_*} -region top:*
set_io_pin_constraint -pin_names {cluster4_* cluster5_* cluster6_* cluster7_*} -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
