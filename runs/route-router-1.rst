route-router-1: router clock tree and global route
==================================================

The router was taken from its placement (place-3) through the clock tree and
global routing with the bank's flow::

    make router-cts router-route

The clock tree and the route stage run unchanged from the bank, except for
one global routing setting. The bank holds back 0.4 of M4 for its SRAM pins,
and the router has no SRAMs, so its M4 keeps the common 0.25. M2 (pin access
under the rails) and M6 (power straps) keep the bank's 0.4 and 0.1. The tree
takes 77 s and global routing with repair 47 s on 4 threads.

The route stage stopped by design before detailed routing, because setup at
0.943 ns was -76.0 ps after repair on the global routes, beyond its bound of
-30 ps. Routing itself is not the limit. No stage reached ``router-final``,
and ``build/router/layout/global_route.odb`` holds the repaired global route.

Global route
------------

The first routes overflowed by 4,535 tracks on 2,776 edges, and the extra
iterations brought that down to 8 tracks over the adjusted capacity on 8
edges, none over the real capacity. After repair, 3 edges stay one track over
the adjusted capacity, at the east edge near y = 115 um where the ``fwd3``
pins enter. The tightest area, (45.6, 115.1) to (47.9, 117.4) um, stands at
108% of what detailed routing can fill, and 1.2% of the die is over 100%.

======  ========  ========  =====
Layer   Capacity  Demand    Use
======  ========  ========  =====
M2      208,271   68,264    32.8%
M3      352,667   209,903   59.5%
M4      263,970   89,342    33.8%
M5      249,900   154,999   62.0%
M6      203,805   48,405    23.8%
======  ========  ========  =====

Timing
------

Setup at SS and hold at FF, in ps, on estimated wires.

==========================  =====  ======  ========  =======  =========
Stage                       Clock  WNS     TNS       Hold FF  Instances
==========================  =====  ======  ========  =======  =========
placed, port buffers        0.980  -35.8   -4,021    -1.3     29,001
tree built                  0.943  -155.5  -27,353   -29.7    29,616
setup repaired              0.943  -79.2   -16,596   -29.6    29,442
hold repaired               0.943  -79.2   -16,585   +3.7     32,316
hold repaired               0.980  -68.5   -11,246   +3.7     32,316
global route                0.943  -83.3   -19,538   +4.7     32,316
repaired on global routes   0.943  -76.0   -18,393   +4.7     32,938
repaired on global routes   0.980  -65.3   -12,678   +4.1     32,938
==========================  =====  ======  ========  =======  =========

The tree holds the registers within 14 ps of each other (188.5 to 202.3 ps at
SS), and added 615 cells. Hold repair added 2,874 cells. The 127 port
buffers that the electrical check asks for (every input port buffered) took
the placed figure from -9.1 ps (place-3) to -35.8 ps, because the worst paths
start at those ports. The cell area is 5,558 um2 with taps
after repair on the global routes (55%).

Of the 434 endpoints that fail at 0.943 ns, 427 start at an input port. They
were counted on a fresh global route of the repaired database, which reads
-77.5 ps:

==============================  =========  =====  =========
Path                            Endpoints  Worst  TNS
==============================  =========  =====  =========
cluster inputs to ingress       206        -66.5  -8,931
link inputs to ingress          62         -75.7  -3,872
return inputs to return buffer  92         -54.6  -2,488
return inputs to clock gates    52         -77.5  -2,733
link inputs to clock gates      10         -50.8  -402
cluster inputs to clock gates   5          -11.7  -37
register to register            5          -14.6  -29
register to output              2          -0.4   -1
==============================  =========  =====  =========

Each of these inputs drives logic before its register: the lane decode and
rank select of the ingress queue (13 cells after the port buffer on the worst
cluster and link paths, four of them inverters and buffers), and
``ret_valid & ret_data[62]`` into the write enables and clock gates of the
return buffers. The ports' budgets (55% of the period on cluster inputs, 65%
on link and 70% on return inputs) leave 283 to 424 ps for that. The port
buffer takes 35 to 39 ps of it, and the 5% derate on a clock latency of about
200 ps costs some 45 ps between the reference register and the capture
register. A clock gate is clocked about 90 ps before its registers and has
85 ps of setup, which accounts for most of the miss into the gates. Repair
has already worked these paths from -155.5 to -76.0 ps. The specification
asks that every partition input be a register or pass only the reset gate,
so the cure lies in the RTL, with these inputs registered at the port.

Not run
-------

Detailed routing, fill, extraction, the route picture and the sign-off run
(``signoff/router.toml``) were not run, because the route stage stopped
before them.
