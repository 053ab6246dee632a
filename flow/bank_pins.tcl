# Every signal pin is on the east edge, which faces the router. The
# configuration bus, clock, reset and scan take the lower quarter: in the
# top the banks are mirrored about the channel between them, so the four
# configuration ports meet near the middle of the die, where the loader
# stands. Lane 1 and then lane 0 follow, within the height that the router
# spans in the top, so that lane wires cross the channel straight.
proc edge_span {from to} {
  upvar core_height core_height
  return right:[expr {$from * $core_height}]-[expr {$to * $core_height}]
}
set_io_pin_constraint -pin_names {cfg_* clk rst_n sweep_done scan_*} -region [edge_span 0.0 0.25]
set_io_pin_constraint -pin_names {fwd1_* ret1_* done1_* err1_*} -region [edge_span 0.25 0.5]
set_io_pin_constraint -pin_names {fwd0_* ret0_* done0_* err0_*} -region [edge_span 0.5 0.75]

# M4 alone: M6 tracks (pitch 64 nm, offset 16 nm) cannot hold the pins of
# both a bank and its mirror image at any height that keeps M4 on track.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:*
