tile-route-4: the tile signed off at its fixed outline
======================================================

Run ``tile-route-4`` rebuilt the tile from synthesis in the working build
(flow at commit d98bd9e) with one change against ``tile-route-3``: the
tile's SDC closes the inputs for hold at a 5 ps edge with no driver delay
(``set_input_transition -min``), and for setup at the 120 ps budget as
before (``-max``). The flow ran at eight threads, and detailed routing took
42 minutes and ended with 0 violations. ``signoff run
signoff/cbfp_tile.toml --record`` then gave::

    SIGNOFF PASS cbfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and wrote the tile's figures to ``runs/signoff.csv``. A first run without
``--record``, on the same database, failed only on the pending row for
hold, under which nothing failed any more, and on the record of
``tile-route-2``. Both rows are gone from ``signoff/pending``.

==============================  ================  ================
Figure (signoff, SS unless      tile-route-3      tile-route-4
noted)
==============================  ================  ================
die                             71.442 x 68.040   71.442 x 68.040
cell area                       2,603 um2         2,593.6 um2
utilization (flow, final)       57.0%             57.3%
hold buffers after the tree     555               723
setup slack, func               +17.7 ps          +18.7 ps
hold slack, func FF             -4.3 ps           +10.5 ps
port skew at SS                 n/a               29.1 ps (50.85)
clock slew at TT                n/a               33.8 ps (60)
static IR drop, VDD / VSS       0.31%             0.31% / 0.29%
power (TT, test=workload)       7.73 mW           7.78 mW
DRC, LVS                        clean             clean
==============================  ================  ================

The sharper edge costs 168 more hold buffers after the tree (723 against
555), all on input paths, and the die, utilization and setup barely move.

``make final-targets`` (tile part) passes on this tile::

    pass: utilization 57.3% against 57% within half a point
    pass: SLVT share 0.5% of 16717 logic cells, at most 28%
    pass: outline 71.442 x 68.040 um, fixed 71.442 x 68.040 um
    pass: aspect 1.0500:1, 0.000 um from 1.05:1 against a step of 0.054 um

The shift simulation of the routed netlist passes on its four chains of
555, 556, 555 and 556 flops (``make tile-scan-check``, SCAN PASS).

The routed picture (``runs/cbfp_tile_routed.png``) still shows the east
part of the tile's upper half without cells, as in ``tile-route-3``. The
placer leaves it so at 57%, and it was not worked on.
