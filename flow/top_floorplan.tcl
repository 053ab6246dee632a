set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# Two bank columns with the router and the top's own logic between them.
# 8.64 um is the least common step of rows and of the M4 and M6 tracks, and
# it keeps every channel under the 10 um limit.
set channel 8.64
set bank_master [$db findMaster nrx_bank]
set router_master [$db findMaster nrx_router]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set router_width [expr {double([$router_master getWidth]) / $dbu}]
set router_height [expr {double([$router_master getHeight]) / $dbu}]
# The channel between a bank and its mirror image below is the widest under
# 10 um at which the upper bank starts on the 2.16 um step of rows and M4
# tracks, so that its pins stay on track. It carries the APB, step, scan and
# link pins' wires to the centre column, which at 7.56 um overflowed the
# channel's mouths at global route.
set bank_channel [expr {[snap_up [expr {$bank_height + 9.0}] 2.16] - $bank_height}]
if {$bank_channel > 10.0} {
  error "channel between banks $bank_channel um, over 10 um"
}
set die_width [expr {2 * $bank_width + 2 * $channel + $router_width}]
set die_height [expr {2 * $bank_height + $bank_channel}]
set centre_x [expr {$bank_width + $channel}]
set east_x [expr {$centre_x + $router_width + $channel}]
set router_y [expr {($die_height - $router_height) / 2}]
puts [format "top sizing: die %.2f x %.2f um (%.2f:1), banks %.2f x %.2f, router %.2f x %.2f, logic strips %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height \
  $router_width $router_height $router_y]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# partitions
# Bank 0 is the master as placed; the others are its mirror images, so
# that every bank's lane and configuration pins face the router.
set north_y [expr {$bank_height + $bank_channel}]
foreach {name x y orient} [list \
    u_bank0 0 $north_y R0 \
    u_bank1 $east_x $north_y MY \
    u_bank2 0 0 MX \
    u_bank3 $east_x 0 R180 \
    u_router $centre_x $router_y R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows in the vertical channels are too short to take a tap, so they are
# left out, and a blockage keeps the placer out too: those channels carry
# wires alone. A row's width is kept between the partitions and the rails,
# which would lie on their edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27 -row_min_width 14
foreach x [list $bank_width [expr {$centre_x + $router_width}]] {
  foreach {low high} [list $router_y $bank_height $north_y [expr {$router_y + $router_height}]] {
    create_blockage -region [list $x $low [expr {$x + $channel}] $high]
  }
}

# The west channel carries the APB, step, scan, clock and reset wires to the
# centre column and holds no logic past its first 10 um: with the loader and
# counters placed along it, 381 nets had to leave it through its mouth at
# the centre column, where 352 tracks cross.
create_blockage -soft -region [list 10.0 $bank_height $bank_width $north_y]

# Where the east channel meets the centre column, in front of the router's
# link pins, cells are kept out too: with the link adapter packed there,
# detailed routing left some 700 markers on M2 and M4 between the cells'
# pins and the router's. The keep-out reaches 6.48 um into the channel
# between banks 1 and 3, since with cells up to the banks' edge the
# detailed route of route-4 kept 20 to 270 markers within 3.7 um of it,
# where every wire to the link pins crosses into the east bank column.
create_blockage -soft -region [list [expr {$centre_x + $router_width}] $bank_height [expr {$east_x + 6.48}] $north_y]

# The M4 and M6 pins on the partitions' side edges are left on their own
# layer: a strip of M5 along the outside of each such edge is closed to the
# router. Reached by M5 stubs right beside the edge, pins two tracks apart
# left end-of-line and minimum-area markers there.
set m5 [[ord::get_db_tech] findLayer M5]
set keep_out [expr {round(0.2 * $dbu)}]
foreach {name side} {u_router west u_router east u_bank0 east u_bank2 east u_bank1 west u_bank3 west} {
  set box [[$block findInst $name] getBBox]
  if {$side eq "east"} {
    odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $keep_out}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $keep_out}] [$box yMin] [$box xMin] [$box yMax]
  }
}
