set block [ord::get_db_block]

# sizing
set utilization 0.56
# Routing grows the placed area by 13% with hold repaired at the margins of
# route-3 (2,364 um2 placed, 2,668 um2 routed), and 16% in release 1.1. The
# outline keeps 16%, at 55.4%: banks fitted narrower made the top's east
# column overflow at global route or its detailed route fail to converge
# (route-3).
set routed_growth 1.16
set partial_master fakeregfile_128x64
set descriptor_master fakeram_256x64
set partials [instances_of $partial_master]
set descriptors [instances_of $descriptor_master]
if {[llength $partials] != 8 || [llength $descriptors] != 4} {
  error "bank needs 8 $partial_master and 4 $descriptor_master, found [llength $partials] and [llength $descriptors]"
}
set placed_area [placed_cell_area]
set macro_area [macro_area]

# Columns from the outer (west) edge: two of descriptors, then partials in
# columns of 2, 3 and 3, the front one facing the lane logic. Every macro is
# mirrored (MY), so its pins, on the LEF's left edge, face east.
set partial_width 8.36
set partial_height 33.6
set descriptor_width 16.72
set descriptor_height 42.0
set escape_gap 2.592
set edge_margin 2.16
set column_widths [list $descriptor_width $descriptor_width $partial_width $partial_width $partial_width]
set column_x {}
set x 0.0
foreach width $column_widths {
  lappend column_x $x
  set x [expr {$x + $width + $escape_gap}]
}
set logic_x $x

# Core height holds the taller column, three partials or two descriptors
# with their gap, and a margin of rows above and below. Width follows from
# the area at the target utilization (cells grown to their routed area,
# plus the SRAMs, over the core).
set descriptor_gap 2.16
set column_height [expr {max(3 * $partial_height, 2 * $descriptor_height + $descriptor_gap)}]
# The height is an odd multiple of 1.08 um. Banks 2 and 3 are mirrored
# about x in the top, and only at such a height do the M4 pins of a mirrored
# copy stay on the M4 tracks (pitch 48 nm, offset 12 nm) and its rows keep
# their supply order. 2.16 um is the step of rows and M4 tracks together.
set core_height [expr {[snap_up [expr {$column_height + 2 * $edge_margin}] 2.16] + 1.08}]
set core_area [expr {($routed_growth * $placed_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
if {$core_width < $logic_x + 20.0} {
  error "bank logic region under 20 um wide ($core_width um core)"
}
puts [format "bank sizing: placed %.0f um2, routed %.0f um2, SRAM %.0f um2, core %.2f x %.2f um (%.0f um2), logic region %.1f um wide" \
  $placed_area [expr {$routed_growth * $placed_area}] $macro_area $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {$core_width - $logic_x}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6

# SRAM placement
# Lane 0 takes the north half and lane 1 the south half, as {column row}
# from the outer edge and the top. Instances of each master are taken in
# name order, which puts lane 0 first.
set top_y [expr {floor(($core_height - $edge_margin) / 2.16) * 2.16}]
set partial_slots {{4 0} {3 0} {2 0} {4 1} {3 1} {2 1} {4 2} {3 2}}
set descriptor_slots {{1 0} {0 0} {1 1} {0 1}}

# The descriptor SRAM's M4 obstruction covers its whole outline, and its
# rd_out[0] pin lies 48 nm above its bottom edge. Stacked without a gap,
# no wire into that pin clears the macro below (two M4 spacing markers in
# the first route). Stacked descriptors stand 2.16 um apart, eight rows and
# 45 M4 tracks, so every pin keeps its place on the track grid. The partial
# SRAM's obstruction stops 0.1 um short of its pin edge, so those columns
# abut as before.
set partial_gap 0.0
proc place_sram {name column row height gap} {
  upvar column_x column_x top_y top_y
  set x [lindex $column_x $column]
  set y [expr {$top_y - ($row + 1) * $height - $row * $gap}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
foreach name $partials slot $partial_slots {
  place_sram $name {*}$slot $partial_height $partial_gap
}
foreach name $descriptors slot $descriptor_slots {
  place_sram $name {*}$slot $descriptor_height $descriptor_gap
}

# keep-outs
# The pin-escape gaps east of each column and the channel in front of the
# SRAMs carry the SRAM wires from M4 up to M6. Rows start east of that
# channel, and a blockage closes the SRAM block to the global placer too:
# registers drawn to a back column's pins would otherwise land in its gap,
# and legalizing moved them some 50 um into the pockets beside the shorter
# columns.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_x [expr {int(ceil($logic_x * $dbu / $site_width)) * $site_width}]
  set row_y [lindex [$row getOrigin] 1]
  set sites [expr {([[$row getBBox] xMax] - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
}
create_blockage -region [list 0 0 $logic_x $core_height]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
