# Clusters 0 to 3 enter from the north over the centre column and the two
# vertical channels, clusters 4 to 7 from the south; the link at the mouth
# of the east channel, APB, step, status, scan, clock and resets at the
# mouth of the west channel. The channel mouths are 9.72 um high, so pins
# there stand one track apart.
set centre_span [list $bank_width $east_x]
set channel_span [list $bank_height $north_y]
set_io_pin_constraint -pin_names {cluster0_* cluster1_* cluster2_* cluster3_*} \
  -region top:[join $centre_span -]
set_io_pin_constraint -pin_names {cluster4_* cluster5_* cluster6_* cluster7_*} \
  -region bottom:[join $centre_span -]
set_io_pin_constraint -pin_names {link_*} -region right:[join $channel_span -]
set_io_pin_constraint -pin_names {clk rst_n pclk presetn apb_* step_* status_* scan_*} \
  -region left:[join $channel_span -]

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks
