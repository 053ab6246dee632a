# sizing
# The router's height follows the bank columns of the top: two banks and
# the channel between them, less a strip above and below for the top's own
# logic. The width then gives 54% utilization of the routed cell area.
set utilization 0.54
set routed_growth 1.16
set bank_height 106.92
set bank_channel 9.72
set top_logic_strip 25.92
set core_height [expr {2 * $bank_height + $bank_channel - 2 * $top_logic_strip}]
set placed_area [placed_cell_area]
set core_area [expr {$routed_growth * $placed_area / $utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
puts [format "router sizing: placed %.0f um2, routed %.0f um2, core %.2f x %.2f um (%.0f um2)" \
  $placed_area [expr {$routed_growth * $placed_area}] $core_width $core_height \
  [expr {$core_width * $core_height}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
