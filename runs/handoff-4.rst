handoff-4: feedthrough arcs over the input transition
=====================================================

``handoff-3`` failed 2 of 52 read-back checks. The tile's SS view let a
feedthrough input (``north_res``, ``south_a`` slots 1 to 3) arrive about
20 ps earlier than its netlist allows. The paths of one bit show why::

    netlist, min   ^ north_res[40] (in)  slew 5.00
                   ^ feedthrough_buffer_260/Y (BUFx4_ASAP7_75t_L)  33.10  35.57
                   ^ south_res[72] (out)                                  44.44
    view, min      ^ tile/north_res[40] (cbfp_tile)  slew 5.00
                   ^ tile/south_res[72] (cbfp_tile)               64.71   64.71

``write_timing_model`` tables each combinational arc over the output load
only, at the input transition that the session holds, and the tile's SDC
holds the budget of 120 ps for late paths. Through the view a 5 ps edge
therefore took the 120 ps edge's delay. The hand-off now writes the tile's
model a second time with the SDC's sharp 5 ps edge on every input, and
``flow/handoff/slew_tables.tcl`` gives each combinational table both rows,
indexed by input transition (1,152 tables at each corner). Checks and
clock-to-output arcs are left as they were. ``make handoff`` builds no
database, and ``make signoff`` does not run it.

``make handoff HANDOFF_BUILD=`` in the working build, on ``tile-route-4``
and ``array-eco-6`` as in ``handoff-3``::

    Combinational arcs: 1152 tables over input transitions of 5 and 120 ps
    HANDOFF READBACK PASS: 52 checks

==============================================  ==================  ==================
SS view against netlist, earliest arrival       handoff-3           handoff-4
allowed (worst bit, view minus netlist)
==============================================  ==================  ==================
``north_res``                                   -21.07 to -18.40    +1.17 to +2.58
``south_a`` slots 1 to 3                        -21.39 to -18.71    +0.87 to +2.36
==============================================  ==================  ==================

Every other figure of ``handoff-3`` is unchanged, the sixteen OpenSTA
figures included. The latest arrivals through the feedthroughs still agree
within 3.4 ps, since their row is the model's own. An edge between 5 and
120 ps is interpolated between the two rows, which was not compared here.
Register outputs keep their latest path only (``lane_sat``,
``south_res`` slot 0), which the read-back notes without judging.
