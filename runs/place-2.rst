place-2: the top after the loader fix
=====================================

The top's own logic was synthesized again after the loader and counter
changes of place-1 (4,124 cells, 1,581 flops, 19 clock gates, 690.9 um2;
synthesis slack +68.1 ps at 0.980 ns and +31.1 ps at 0.943 ns) and placed with
the partitions' views from place-1.

==================  ============  =============
Figure              place-1       place-2
==================  ============  =============
WNS after GPL       -213.2 ps     -63.7 ps
WNS legalized       -432.0 ps     -51.1 ps
TNS legalized       -1,514 ps     -102.1 ps
Worst reg-to-reg    -432 ps       +54.0 ps
==================  ============  =============

Every register-to-register path of the top now meets 0.980 ns after
placement. The two remaining violations run from the ``rst_n`` pin on the west
edge through 16 buffers to the link adapter's own reset synchronizer in the
east channel, against the 490 ps bound that the constraints set on the
asynchronous reset. They are a constraint and floorplan matter, taken up in
the constraints.

Not run: the placement at 0.943 ns of the top.
