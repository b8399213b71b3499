tile-route-3: the tile at its fixed outline
===========================================

Run ``tile-route-3`` rebuilt the tile from synthesis in the working build
with the changes of this round: the outline fixed at 71.442 x 68.040 um
(``runs/tile-outline-trial.rst``), scan chains ordered by clock branch,
every input closed at the 120 ps transition budget, and timing views that
carry OCV in their checks and the budget as each input's
``max_transition``. The flow ran at eight threads, and detailed routing took
70 minutes beside other runs. The whole ``signoff run`` then gave
SIGNOFF FAIL with 26 checks passed, failing hold by 4.3 ps and the record.

==============================  ================  ================
Figure (signoff, SS unless      tile-route-2      tile-route-3
noted)
==============================  ================  ================
die                             69.12 x 64.80 um  71.442 x 68.040 um
die area                        4,479 um2         4,860.9 um2
utilization (flow, final)       65.7%             57.0%
hold buffers after the tree     2,664             555
setup slack, func               +19.2 ps          +17.7 ps
hold slack, func FF             +10.7 ps          -4.3 ps
static IR drop                  0.35%             0.31%
power                           7.80 mW           7.73 mW
DRC, LVS                        clean             clean
==============================  ================  ================

``make final-targets`` holds the tile to its outline, 57% within half a
point and 1.05:1 within a site, and passes on this tile::

    pass: utilization 57.0% against 57% within half a point
    pass: outline 71.442 x 68.040 um, fixed 71.442 x 68.040 um
    pass: aspect 1.0500:1, 0.000 um from 1.05:1 against a step of 0.054 um

The shift simulation of the routed netlist passed on its four chains of
555 and 556 flops (``make tile-scan-check``, SCAN PASS).

Hold
----

The first sign-off run failed its ``sdc`` check, because the tile's SDC no
longer set a driving cell on the inputs::

    fail driver/func: clk, ctl_acc[0], ctl_acc[1] and 381 more: no set_driving_cell for both edges, min and max

Sign-off now also reads ``constraints/cbfp_tile_drivers.sdc``, which drives
every input by a BUFx4, as the array's repeaters do. The flow does not read
it, so the tile's build is unchanged. With that driver the inputs arrive
with an edge of about 7 ps, against the 120 ps that the flow closed them at
for hold as well as for setup, and eight input paths miss hold::

    fail hold/func/FF: -0.004313 ns (at least 0), ctl_acc[1] to t1_acc[1]$_DFF_P_/D; 8 of 4453 endpoints miss, by 0.02226 ns in all
    fail hold/func/TT: -0.000454 ns (at least 0), scan_in[0] to t1_exp[0]$_DFF_P_/SI; 1 of 4453 endpoints miss, by 0.000454 ns in all

The budget is a limit, so hold at the inputs must be closed at the
sharpest edge that the array can bring and setup at the slowest. The next
tile build sets the input transition to 120 ps for ``-max`` only and to a
BUFx4's edge for ``-min``. The miss stands in ``signoff/pending``.
