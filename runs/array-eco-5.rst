array-eco-5: ECO trials on array-route-5's routed database
==========================================================

These trials took the ECO stage (``flow/cbfp_array/eco.tcl``) from the
routed database of ``array-route-5`` (``6_final.odb``, setup +5.05 ps,
hold +5.38 ps, 11 tile inputs over their 120 ps limit) in a scratch build,
on the views of ``tile-route-4``, at four or six threads. Each was judged
by the stage's own log and by ``signoff run --only`` on a configuration
that named the trial's database. None of them is a sign-off.

Trial 1: database written before extraction (commit 7a3ed9d)
--------------------------------------------------------------

Slew repair at a 30% margin found 74 nets under the margin, for 11 pins over
the limit, and buffered them with 69 cells. The router then routed 157 nets
(134 with changed pins or cells, 23 running over changed cells) while 20,422
stayed held, and ended with 0 markers. The held nets kept their wiring
unchanged. ``--only routing``::

    fail rules/Corner_Spacing/M2: 2 ... exponent/net5678 and exponent/net5743 at 55.130 162.405 um, net6935 and tracking/_117_ at 27.328 154.539 um
    fail rules/Corner_Spacing/M3: 4 ... column_shift[2] and net6903 at 27.207 158.964 um, ...

In each pair one net was routed by the stage and the other held. The
stage's extraction left tile (2, 1) ``ctl_valid`` at 131.1 ps, a pin that
met its limit before the ECO. The repair had split its net, and the new
wire from ``wire10897`` ran 83.7 um on M3 where the old one ran 92.8 um on
M5.

Trial 2: repair only where a limit is missed (commit 72fdfd3)
---------------------------------------------------------------

Slew repair now works on the nets with a pin over its limit, and every
other net is held by ``set_dont_touch``. Hold repair takes the compute
inputs' earliest arrival 20 ps before the budget (in the stage's session
only).
The trial ran before the scan inputs' names were corrected, so only the
operand and handshake inputs had the extra margin::

    ECO: 11 pins over their slew or capacitance limit
    ECO: repair on 11 nets, 21684 held
    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
            0 |       0 |       0 |            0 |    +0.0% | -13.776 | -55.960 | sequencer/issue_code[2]$_DFF_P_/D
        final |       0 |      12 |            0 |    +0.0% |   5.097 |   0.000 | sequencer/issue_exp[3]$_DFF_P_/D
    ECO: 23 cells new, moved or of another outline; 46 nets to route
    ECO: 7 routed nets run over changed cells
    ECO: routing 53 nets, 20480 routed nets held
    [INFO DRT-0199]   Number of violations = 0.

On its own extraction: setup +5.01 ps, hold +5.03 ps, no pin over a slew
or capacitance limit. ``--only routing,electrical``::

    PASS  electrical   13 of 13 items passed, 210 s
    FAIL  routing      5 of 6 items passed, 572 s
            fail rules/Corner_Spacing/M3: 1 ... net10892 and result/_0001_ at 18.063 31.381 um

``net10892`` is one of the stage's nets, ``result/_0001_`` a held one.

Corner spacing against held wiring
----------------------------------

The router keeps new wiring at the layer's spacing from held wiring but
did not check convex corners (20 nm on M2 and M3) against it. It counted
0 markers in trials 1 and 2, and every item that sign-off's routing check
found lies between a routed and a held net. Four ways round it were tried,
and none of them was kept:

=====================================  ===========================================  ==========================================
attempt                                result                                       why it was dropped
=====================================  ===========================================  ==========================================
2,307 held nets near the stage's       1,343 markers at 90% of the first pass       the router reroutes every regular net,
guides kept as regular routed nets     (from trial 1's database)                    kept wiring or not; stopped by hand
held wiring lengthened by 20 nm at     1 short left after ten passes (29 min):      a lengthened end blocks a pin's access
each line end while routing            ``net6685`` (held) on ``exponent/net7038``
a rule of twice the spacing on         markers 120, 28, 17, 11, 11, then 3 for      the wide rule needs a free track beside
every routed net (trial 3)             five passes: two shorts at the sequencer's   each wire, which pins among the rails
                                       pins (``net1699``), one M2 spacing to VDD    do not leave
                                       (``net10877``); the stage stopped
trial 3, then its two nets routed      12, 10, 12, 7, 7 markers in five passes;     did not converge
again without the rule (trial 4)       stopped by hand
=====================================  ===========================================  ==========================================

Held wiring as obstructions
---------------------------

A fifth way was kept. While the stage routes, the held nets' wiring stands
as routing obstructions of the same shapes (each wire segment, and the
metal of each via above and below), and the nets stay special without
wiring. Trial 1's 157 nets were rerouted this way from its database (six
threads, detailed routing 1,472 s, markers 112, 4, 4, 0), and
``--only routing`` gave::

    fail rules/Corner_Spacing/M2: 2 ... exponent/net5678 and exponent/net5743 at 55.130 162.405 um, net6935 and tracking/_117_ at 27.328 154.539 um

The four M3 items were gone, and the two on M2 stand where they stood in
trial 1, to the nanometre. Commit f7e1571 makes this the stage's way of
holding wiring.

Clean checkout at 1d8497a
-------------------------

The ECO stage of trial 2's kind (special-net wiring, 72fdfd3) ran in the
clean-checkout build of ``array-route-6`` at eight threads, on a routed
database equal to ``array-route-5``'s (same via count after global route).
It buffered 11 slew nets with 11 buffers and put 13 hold buffers on 12
compute inputs, 24 cells in all, and routed 55 nets with 0 markers.
``--only routing,electrical`` on its database gave::

    PASS  electrical   13 of 13 items passed, 80 s
    FAIL  routing      5 of 6 items passed, 645 s
            fail rules/Corner_Spacing/M3: 1 ... net10892 and result/_0001_ at 18.063 31.381 um
