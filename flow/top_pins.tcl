# Clusters 0 to 3 enter from the north, clusters 4 to 7 from the south, each
# pin straight above or below its router pin, so that the strips carry
# every cluster wire on one vertical track. The link enters at the mouth of
# the east channel, APB, step, status, scan, clocks and resets at the mouth
# of the west channel.
source $flow_dir/cluster_pins.tcl
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
  set y [expr {$cluster < 4 ? $die_top : 0.0}]
  foreach name [cluster_pin_order $cluster] {
    set box [[[$block findInst u_router] findITerm $name] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# west and east mouths, each in two groups in pin order from south to north,
# one on M4 and one on M6
set channel_span [list $bank_height $north_y]
set mouth_groups [list \
  left [concat [bus scan_in 9] [bus scan_out 9] scan_en step_done [bus step_tag 2] status_irq \
    [bus apb_paddr 12] apb_psel apb_penable apb_pwrite [bus apb_pwdata 32]] \
  left [concat [bus apb_prdata 32] apb_pready apb_pslverr pclk presetn clk rst_n] \
  right [concat link_in_valid [bus link_in_ready 2] [bus link_in_data 64]] \
  right [concat [bus link_out_credit 2] link_out_valid [bus link_out_data 64]]]
foreach {edge names} $mouth_groups {
  set_io_pin_constraint -pin_names $names -region $edge:[join $channel_span -] -group -order
}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks
