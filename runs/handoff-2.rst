handoff-2: views of tile-route-4 and array-route-5
==================================================

``make handoff HANDOFF_BUILD=`` wrote the views of both levels from the
databases in the working build and read each back. The tile's came from
``tile-route-4`` (signed off) and the top's from ``array-route-5`` after
its ECO stage, which is not signed off because its wiring fails the routing
rules and DRC (see ``runs/array-route-5.rst``). The read-back ended::

    HANDOFF READBACK FAIL: 2 of 52 checks failed

Every file is present, and the LEF and Liberty of both levels read in
OpenROAD without warnings. Each of the sixteen OpenSTA figures (setup and
hold, two modes, two corners, two levels) from the netlist, SPEF and SDC
equals the routed database's, for example the top's setup at SS at +5.14 ps
and hold at FF at +5.42 ps. The three failures of ``handoff-1``, on about 1
ps of the top's figures, are gone.

The two failures are the tile's SS view at its feedthrough inputs:

===============================  ==============  ==============
earliest arrival allowed         netlist         view
===============================  ==============  ==============
``north_res``, 96 bits           -29.91 ps       -50.70 ps
``south_a`` slots 1 to 3         -32.28 ps       -52.96 ps
===============================  ==============  ==============

The feedthroughs' input hold comes from the output's hold through the
feedthrough's delay, and the view keeps only the latest path of that
delay (the outputs of the same feedthroughs read 18.4 to 21.4 ps late in
the view's earliest arrival). So the view lets the top bring a feedthrough
input about 20 ps earlier than the netlist allows. Hold across the tiles
is judged by flat timing, which passes it (+7.1 ps and more at FF in
``array-route-5``), but a core-level run on the views alone would not see
such a miss. Every latest arrival, and the earliest of ``ctl_shift`` and
``south_a`` slot 0, agree within 3.3 ps.
