route-router-2: the router with registered cluster inputs, to GDS
==================================================================

route-router-1 stopped at global route with -76.0 ps at 0.943 ns, on paths
from the router's input ports into the ingress rank registers and the return
buffers' clock gates. Three changes followed:

- RTL: each cluster port takes its word into a port register, and the
  ingress queue is written from that register at the next edge. Ready keeps
  an entry free for the word in the register, so a port still holds at most
  ``INGRESS_DEPTH`` words. Latency to a cluster reader rises from 13 to 14
  edges and to the link from 14 to 15; a child's partial on the link already
  came through the link adapter's register and stays at 15.
- Budgets: the return inputs come from the banks' output registers across
  one channel, so the router's input delay there falls from 70% to 45%, and
  the link inputs, from the link adapter's registers, from 65% to 50%. The
  banks keep 70% on their outputs, so each crossing still adds up within the
  period (specification, *Clocks and modes*).
- Floorplan: the router's height follows the banks' new height of 106.92 um
  and the 9.72 um channel between them (171.72 um), and its pins stand two
  tracks apart (the top's routing, see top-route-1).

Run::

    make router-final router-views LAYOUT_THREADS=4

Timing
------

Setup at SS and hold at FF, in ps; placed and tree figures on estimated
wires, the last two rows on the router's own extraction.

==========================  =====  ======  ========  =======  =========
Stage                       Clock  WNS     TNS       Hold FF  Instances
==========================  =====  ======  ========  =======  =========
placed                      0.980  +1.5    0         -        29,206
tree built                  0.943  -59.4   -2,725    -37.9    29,996
setup repaired              0.943  +2.2    0         -37.1    29,729
hold repaired               0.943  +2.2    0         +12.0    33,102
global route, repaired      0.943  +3.2    0         +10.8    33,596
extracted                   0.943  +7.7    0         +10.4    -
extracted                   0.980  +29.2   0         +8.4     -
==========================  =====  ======  ========  =======  =========

Before, at the same stages (route-router-1): -79.2 ps after setup repair and
-76.0 ps after repair on the global routes at 0.943 ns. The registers are
clocked from 192.6 to 206.1 ps at SS (mean 198.9 ps) and 110.7 to 124.7 ps at
FF, a spread of 14 ps.

Routing
-------

Global routing ends with 5 tracks over the adjusted capacity on 5 edges and
none over the real capacity; the tightest area, (17.1, 35.3) to (19.4, 37.6)
um, stands at 109%. Layer use is M2 29%, M3 61%, M4 31%, M5 62% and M6 22%.
Detailed routing ends with no marker on its first call. The core is 60.91 x
171.72 um, with 5,716 um2 of cells and taps after fill (55%).

Not run here
------------

The sign-off run of this database is recorded in signoff-router-1.
