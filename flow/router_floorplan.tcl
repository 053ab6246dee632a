# sizing
# The router's height follows the bank columns of the top: two banks and
# the channel between them, less a strip above and below for the top's own
# logic. The width then gives 54% utilization of the routed cell area.
set utilization 0.54
set routed_growth 1.16
set bank_height 106.92
set bank_channel 9.72
set placed_area [placed_cell_area]
set core_area [expr {$routed_growth * $placed_area / $utilization}]

# The strips hold the top's own logic at half their area. Its cells there
# came to 1.2 times its synthesized area in release 1.1 (census-1: 901.6
# um2 of cells in the strips, 756.2 um2 synthesized). The router keeps its
# core area, so a strip of height s gives the router the width
# core_area / (H - 2 s), and s follows from s * width = K, where K is half
# the strips' area, on a step of 2.16 um (two rows, and the M4 tracks).
set strip_fill 0.5
set strip_growth 1.2
set channel [open $::env(FLOW_TOP_SYNTH_SUMMARY)]
if {![regexp -line {^area_um2\s+([0-9.]+)} [read $channel] -> top_area]} {
  error "no area_um2 in $::env(FLOW_TOP_SYNTH_SUMMARY)"
}
close $channel
set column_height [expr {2 * $bank_height + $bank_channel}]
set half_strips [expr {$strip_growth * $top_area / (2 * $strip_fill)}]
set strip_for_cells [snap_up [expr {$half_strips * $column_height / ($core_area + 2 * $half_strips)}] 2.16]
# That gives 17.28 um. The top's routing binds instead: every wire from
# the centre column to the east die edge crosses the east bank column in
# the channel between banks 1 and 3. With strips of 17.28 um the top's
# global route overflowed there (654 nets for 375 tracks, 1,965 markers),
# and with 21.6 um at its south end (574 nets for 338 tracks, 1,007
# markers; route-3). The strips keep the 25.92 um that routes.
set strip_least 25.92
set top_logic_strip [expr {max($strip_for_cells, $strip_least)}]
set core_height [expr {$column_height - 2 * $top_logic_strip}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
puts [format "router sizing: placed %.0f um2, routed %.0f um2, core %.2f x %.2f um (%.0f um2), top's strips %.2f um for %.1f um2 synthesized" \
  $placed_area [expr {$routed_growth * $placed_area}] $core_width $core_height \
  [expr {$core_width * $core_height}] $top_logic_strip $top_area]
puts [format "router sizing: the top's cells alone would take strips of %.2f um" $strip_for_cells]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
