Routed-database ECO: a trial on array-route-3
=============================================

Run ``array-eco-trial`` ran ``flow/cbfp_array/eco.tcl`` on the routed
database of ``array-route-3`` in a build of its own, at four threads. It is
not yet a stage of ``make signoff``, and no GDS or sign-off was made from
its database.

The earlier ECO re-routed the whole die for two reasons. Its incremental
global route started after the edits, so it saw no change (``Routed nets:
0``), and the routed database carries guides for all 18,136 nets, which the
detailed router then took as work (``Number of guides: 121285``). The
script now starts the incremental global route before any edit, and during
detailed routing turns every untouched routed net into fixed shapes.

The detailed route worked on 292 nets, held 17,974, and ended with 0
violations after 35:51 (307, 37, 25, 2, 2, 0 by pass). On the flow's
extraction, setup at SS went from -14.38 to +1.33 ps, hold at SS from
-18.42 to +11.49 ps, and pins over 320 ps of slew from 33 to 0. Shift
mode was not checked.

As a stage of the flow (``array-eco-stage``)
--------------------------------------------

The script is now the stage ``array-eco`` of the Makefile, between
``array-final`` and ``array-gds``. It repairs in sign-off's functional mode
(``scan_en`` held low), so that it no longer chases the tiles' ``scan_en``
pins, which sign-off does not time. It writes ``6_1_fill.odb`` to a flow
variant of its own (``eco``), and the flow then makes that variant's final
report and GDS. GDS, sign-off (``signoff/cbfp_array.toml``), the shift
simulation, the skew and final-target checks and the hand-off views take the
top from that variant. With nothing to repair, the database goes on as it
was, without routing.

The stage was run once, by ``make array-gds`` with ``array-final`` taken as
made, at four threads, on a copy of ``array-route-4``'s routed database
(the single entry register, before the column copies) and the views of
``tile-route-3``:

=====================================  ==============  ===============
flow's extraction, after the stage     before          after
=====================================  ==============  ===============
setup at SS                            -106.22 ps      -21.19 ps
hold                                   +1.02 ps        +8.07 ps
pins over their slew limit             36              3 (tile inputs,
                                                       up to 134.4 ps)
=====================================  ==============  ===============

It changed 239 cells, routed 547 nets (424 touched, 123 over changed
cells) while 19,701 were held, and ended at 0 routing violations. The
stage took 40 minutes, and the final report and GDS of the variant 5 more.
As expected, stage R could not close from the one register. The column
copies remove that path. The flow's SPEF drops the parasitics of the tree
builder's gate clones, whose names hold an unescaped ``/``, so the stage
times those few nets on the global-route estimate. Nothing of this run
was signed off.
