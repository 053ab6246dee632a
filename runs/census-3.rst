census-3: release 1.2 against release 1.1, cells, hold cells and power
======================================================================

The censuses of census-1 and census-2 run again on signoff-3's build
(release 1.2, commit 50404b5), and the hold census runs on both releases
at the flow's new margins (the specification's *Hold repair*)::

    make cell-census CENSUS_BUILD=/var/cache/nrx-final2 CENSUS_OUT=/var/cache/nrx-census/census-1.2
    make hold-census CENSUS_BUILD=/var/cache/nrx-final2 CENSUS_OUT=/var/cache/nrx-census/hold-1.2
    make hold-census CENSUS_BUILD=BUILD CENSUS_OUT=OUT \
        HOLD_CENSUS_MARGINS="--end-margin 4 --top-output-margin 15 --top-input-margin 15 --low-margin 2 --cushion 3"

The last is run once on signoff-2's build (release 1.1) and once on
signoff-3's. It gives every end 4 ps and the top's ports 15 ps; the router's
input ends, which the flow gives 11 ps, get 4 ps here, since the census has
no option for them, so its router figures are an upper bound.

Before and after
----------------

Per level and for the whole exchange (four banks, the router and the top;
the top's power table counts its own cells, and its report's total is the
exchange's), release 1.1 (signoff-2's build) against release 1.2 (signoff-3's
build). Placed cells are standard cells without taps and fill; power is the
TT workload's, in mW, in total and less the SRAMs.

========  ========  ================  ================  ================  ====================  ================  ================  ================
Revision  Level     Placed cells      Hold cells        Buffers           Cell area (um2)       Die area (um2)    Power (mW)        Less SRAMs (mW)
========  ========  ================  ================  ================  ====================  ================  ================  ================
base      bank      14,050 / 13,716   1,614 / 1,296     2,593 / 2,258     2,692.07 / 2,668.26   13,949 / 13,949   84.34 / 84.33     5.81 / 5.81
base      router    31,518 / 30,330   4,123 / 3,292     8,027 / 6,854     5,662.83 / 5,575.52   10,460 / 10,460   10.83 / 10.82     10.83 / 10.82
base      top       11,606 / 10,571   2,722 / 2,064     7,016 / 5,953     1,563.01 / 1,496.23   75,814 / 75,814   2.00 / 1.96       2.00 / 1.96
base      exchange  99,324 / 95,765   13,301 / 10,540   25,415 / 21,839   17,994.1 / 17,744.8   75,814 / 75,814   350.18 / 350.12   36.08 / 36.03
ECO       bank      14,055 / 13,716   1,614 / 1,296     2,598 / 2,258     2,691.47 / 2,668.26   13,949 / 13,949   86.68 / 86.68     6.06 / 6.06
ECO       router    31,518 / 30,330   4,123 / 3,292     8,027 / 6,854     5,662.76 / 5,575.16   10,460 / 10,460   11.25 / 11.25     11.25 / 11.25
ECO       top       11,446 / 10,571   2,562 / 2,064     6,856 / 5,953     1,549.21 / 1,496.23   75,814 / 75,814   2.06 / 2.04       2.06 / 2.04
ECO       exchange  99,184 / 95,765   13,141 / 10,540   25,275 / 21,839   17,977.8 / 17,744.4   75,814 / 75,814   360.03 / 359.99   37.55 / 37.51
========  ========  ================  ================  ================  ====================  ================  ================  ================

Each cell gives release 1.1 / release 1.2. The exchange places 3,559 fewer
standard cells (3.6%), 2,761 of them hold cells, and 249 um2 less cell area
(1.4%); the die keeps its area (route-3). Power moves by 0.06 mW in the
base and 0.04 mW in the ECO revision: hold cells draw little, and the
exchange's power is the SRAMs' and the clock trees'. The strips above and
below the router are filled 21.3% and 31.1% (26.3% and 31.5% in release
1.1).

Hold cells against the recovery targets
---------------------------------------

Hold cells are those of census-1's classes: hold repair after the tree, on
global routes and, in release 1.2, on the top's routed layout, and the
top's ``hold_eco*`` cells.

======  ===========  ===========  ===========  ========  ===================
Level   Release 1.1  Release 1.2  Taken out    Target    Met
======  ===========  ===========  ===========  ========  ===================
bank    1,614        1,296        318          209       yes
router  4,123        3,292        831          385       yes
top     2,722        2,064        658          1,638     no, 40% of it
======  ===========  ===========  ===========  ========  ===================

By the end they pad, release 1.2 against release 1.1:

======  =================  ===========  ===========
Level   End                Release 1.1  Release 1.2
======  =================  ===========  ===========
bank    SRAM inputs        100          43
bank    from input ports   637          621
bank    register D pins    22           12
bank    scan inputs (SI)   744          476
bank    other              111          144
router  from input ports   2,021        2,240
router  register D pins    36           46
router  scan inputs (SI)   2,066        1,005
router  other              0            1
top     output ports       1,235        0
top     from input ports   344          961
top     register D pins    452          595
top     scan inputs (SI)   625          453
top     other              66           55
======  =================  ===========  ===========

- The scan inputs lost most: their ends sat just under the old margin of 12
  and 8 ps, which flat timing does not need (flat-2). The router's input
  ends gained, since the router now gives them 7 ps more.
- The top's outputs lost every hold cell: with the budget counted from FF's
  own reference they need none.
- The top's input ends rose from 344 to 961 cells: the flow gives them 11
  ps more, since flat timing reads them 10.58 ps worse than the top alone
  (flat-2), where release 1.1's hold ECO aimed at 50 and 40 ps with two
  corners loaded. This is what leaves the top short of its target.

What a one-corner check still does not need
-------------------------------------------

Counted on paper as census-2 counts, at the flow's new margins (4 ps every
end, 15 ps at the top's ports):

======  ==================  ==================
Level   Release 1.1         Release 1.2
======  ==================  ==================
bank    729 of 1,614        381 of 1,296
router  1,578 of 4,123      862 of 3,292
top     1,700 of 2,722      1,209 of 2,064
======  ==================  ==================

The repair aims at its margins on estimates (placement and global routes)
that read hold a few ps worse than the extraction of the routed layout, so
part of what it adds is not needed once routed; the top's 708 removable
cells at its input ends are the largest part. At census-2's own margins (8
ps, the top's outputs 19 ps and inputs 10 ps) release 1.2 has 108, 413 and
1,170 such cells.
