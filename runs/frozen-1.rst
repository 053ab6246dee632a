frozen-1: the frozen checks' tool rows tried again
==================================================

The bank's and the top's 1.06 GHz revisions stay open on one ``tool:`` row
each in ``signoff/pending``: the sign-off command's frozen check stops when
the ECO layout equals its base. Both rows were tried again on sign-off
1.6d, on layouts built from commit c874d1e (whose design files
are those of aaddd51) in an empty build folder::

    ln -s /var/cache/nrx-build build
    make -j2 step-layout-eco-top                  # base and 1.06 GHz layouts, 03:33 to 03:53
    signoff run signoff/bank_eco.toml --only frozen --out /tmp/nrx/so-frozen-bank_eco -j 2
    signoff run signoff/top_eco.toml --only frozen --out /tmp/nrx/so-frozen-top_eco -j 2
    make eco-grid-bank eco-grid-top               # the stand-in check

The sign-off command's output, first lines of each (the reasons that
follow are the pending rows)::

    signoff 1.6d: bank_eco (block, asap7)
    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    signoff 1.6d: top_eco (block, asap7)
    OPEN  frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The stand-in check, last lines of each::

    macros: 12 compared
    layers shared with signal wires: M1 M2 M3 M4 M5 M6; 24743 supply shapes compared
    GRID FROZEN PASS
    the eco943 layout of bank equals its base, so every frozen item is unchanged
    macros: 5 compared
    layers shared with signal wires: M1 M2 M3 M4 M5 M6 M7; 24580 supply shapes compared
    GRID FROZEN PASS
    the eco943 layout of top equals its base, so every frozen item is unchanged

Both rows stand unchanged. Only the frozen group was run; the other groups
of both configurations were last run in signoff-5.
