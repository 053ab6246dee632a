power-3: TT power and drop of the 1.10 GHz grade, beside the 1.06 GHz revision
==============================================================================

The power census of power-2, extended to the grade's revision
(``fast``), on signoff-5's build (release 1.4, ``/var/cache/nrx-final7``)::

    make power-census CENSUS_BUILD=/var/cache/nrx-final7 POWER_CENSUS_OUT=/var/cache/nrx-power7

Each level and revision is loaded in the layout tool with its routed
database, sign-off's TT SPEF, its own constraints and sign-off's activity
table of the sustained workload at its own clock, and once more with no
traffic; 19 sessions, 2 threads each, some of them run while the tops'
sign-off runs were still going (they read only files that those runs had
written). Figures that rest on the SRAM views are estimates, and the
figures with no traffic come from propagated activity, not from a
simulation (power-2).

The census against sign-off's table
-----------------------------------

Each level's census agrees with sign-off's own per-instance table within
0.0014% in every revision (the limit is 0.1%), and the exchange's total
agrees with the top's report: 176.573 and 176.574 mW (base), 180.454 and
180.454 mW (ECO), 183.315 and 183.316 mW (grade).

Power by part
-------------

The exchange (four banks, the router and the top's own cells), in mW:

=================================  ===========  ===========  ===========
Part, sustained workload           Base 0.980   ECO 0.943    Grade 0.909
=================================  ===========  ===========  ===========
SRAM clock pins                    47.0         49.3         51.0
SRAM other pins and outputs        0.2          0.2          0.2
SRAM figures added by sign-off     88.0         88.0         88.0
SRAM leakage                       6.2          6.2          6.2
Clock tree                         10.6         11.1         11.5
Registers                          17.0         17.7         18.3
Other cells                        7.5          7.9          8.1
Total                              176.6        180.5        183.3
=================================  ===========  ===========  ===========

The nets that the partitions drive at the top (0.5 mW) are counted inside
the partitions, and the SRAM bus pins priced by the view alone (3.4 mW in
the grade) are not part of the total, as in power-2.

With no traffic the grade draws 115.8 mW against 115.0 mW (ECO) and
114.2 mW (base). A bank draws 42.4 mW in the workload (41.8 mW at
0.943 ns), the router 11.6 mW (11.2) and the top's own cells 2.0 mW (2.0).
The grade's 2.9 mW over the 1.06 GHz revision follows the faster clock:
1.7 mW more on the SRAM clock pins, whose accesses per second rise with
the clock, and 1.2 mW in the clock tree, registers and other cells.

Leakage before and after the grade's threshold changes
------------------------------------------------------

Standard-cell leakage at TT in the workload, the 1.06 GHz revision against
the grade (the grade's threshold changes are in eco-3):

======  =============  =============  ===================
Level   ECO, 0.943 ns  Grade          Change
======  =============  =============  ===================
bank    4.373 uW       4.404 uW       +0.031 uW (+0.71%)
router  16.31 uW       17.40 uW       +1.093 uW (+6.70%)
top     3.508 uW       3.529 uW       +0.021 uW (+0.61%)
======  =============  =============  ===================

With no traffic the changes are +0.77%, +6.67% and +0.51%. The router's
rise comes from its 78 new SLVT cells (59 to 137); the bank's and the
top's from their hold buffers. Over the exchange the grade's standard
cells leak 4 x 0.031 + 1.093 + 0.021 = 1.24 uW more than the 1.06 GHz
revision's, against a total of 183.3 mW.

Drop on the unchanged grid
--------------------------

Static drop of each level at the grade's power, from its sign-off run
(signoff-5), on the grid that the timing ECOs keep:

======  ==========================  ===========  ===========  ===========
Level   Share of the 3% a rail      Base 0.980   ECO 0.943    Grade 0.909
======  ==========================  ===========  ===========  ===========
bank    0.6%                        0.45%        0.47%        0.49%
router  0.6%                        0.33%        0.34%        0.36%
top     2.4% (fed at the bumps)     0.97%        0.99%        1.00%
======  ==========================  ===========  ===========  ===========

Each rail's worst drop in the grade: bank VSS 0.487% at an SRAM feed
buffer, router VDD 0.356% at a clock leaf buffer, top VSS 1.002% at bank 3.
The drop with the top fed at its edge pins alone was not run.
