# top grid
# The top's own rows get rails and M5 and M6 straps like a partition, and
# M7 straps join these and the partitions' M6 pins to the M8 and M9 straps
# over the die. Via rows between M6 and M7, and between M8 and M9, are
# spread to the cut pitches that the rule deck asks for.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# M8 and M9 carry only the grid, so they take most of their tracks: the
# mesh between the bumps is the largest share of the drop
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -voltage_domains CORE -macro -cells {nrx_bank nrx_router}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

