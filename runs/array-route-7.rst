array-route-7: both levels signed off from a clean checkout
===========================================================

Run ``array-route-7`` is ``make signoff`` in a fresh clone of commit
1559350 with an empty build folder, at eight threads for each flow run and
sign-off. Nothing in the clone changed while it ran. It started at 17:41
and took these steps:

=====================================  ===========  ==========================
Step                                   Time         Result
=====================================  ===========  ==========================
tile flow to GDS                       71 min       0 routing violations
tile sign-off                          13 min       SIGNOFF PASS, 28 checks
top flow to the routed database        76 min       detailed route 61 min
top ECO stage and GDS                  14 min       24 cells, 0 violations
top sign-off                           67 min       SIGNOFF PASS, 30 checks
project checks                         44 min       10 passed, 0 failed
=====================================  ===========  ==========================

The tile's routed database is byte for byte the one of ``tile-route-4``,
and the top's final DEF equals that of ``array-eco-6``, so the figures
below repeat those runs'. Global route ended with 121,534 vias, as in
``array-route-5`` and ``array-route-6``.

Sign-off
--------

The tile, as in ``tile-route-4``::

    PASS  drc          3 of 3 items passed, 543 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cbfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, with the ECO stage of commit f7e1571 that holds untouched wiring
as routing obstructions (``array-eco-5``)::

    PASS  routing      6 of 6 items passed, 677 s
    PASS  drc          3 of 3 items passed, 3750 s
            note: the deck ran on 224 of the die's 1120 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cbfp_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO stage buffered the 11 nets with a pin over its slew or capacitance
limit and put 13 hold buffers on 12 compute inputs. The detailed router
ended with 0 violations. The corner spacing on M3 that kept
``array-route-6`` open is gone.

==============================  ==================  ==================
Figure (signoff)                array-route-6       array-route-7
==============================  ==================  ==================
tile                            SIGNOFF PASS, 28    SIGNOFF PASS, 28
top                             SIGNOFF OPEN, 27    SIGNOFF PASS, 30
top routing rules               1 corner spacing    0
top setup at SS                 +5.0 ps             +5.013 ps
top hold at FF                  +5.4 ps             +5.379 ps
top power                       134.25 mW           134.25 mW
==============================  ==================  ==================

The deck's DRC at the top is a sample. It ran on 224 of the die's 1,120
windows of 10 um in this run, and the release run drew the same ones.
Another draw on the same database (``signoff run --only drc --seed 2``, a
run of its own) passed too::

    PASS  drc          3 of 3 items passed, 4044 s
            note: the deck ran on 224 of the die's 1120 windows; --seed draws others

How far the two draws overlap was not measured, so at most 448 of the
1,120 windows have been checked.

Project checks
--------------

The ten steps of ``make signoff`` ended ``10 passed, 0 failed`` at 22:33,
4 hours 52 minutes after the start::

    SCAN PASS                                   (tile, 4 chains)
    SCAN PASS                                   (top, 21 chains)
    FOUR STATE PASS                             (three runs: both resets, each alone)
    flat setup WNS 10.8 TNS 0.0
    flat setup top to tile WNS 30.3: sequencer/issue_exp[3]$_DFF_P_/QN to g_column[3].g_row[3].tile/t1_exp[3]$_DFF_P_/D
    flat setup tile to top WNS 98.6: g_column[3].g_row[1].tile/lane_count[2]$_DFF_P_/QN to exponent/x1_row[10]$_DFF_P_/D
    FLAT PASS at SS
    flat hold WNS 5.4
    flat hold tile to top WNS 7.6: g_column[0].g_row[1].tile/lane_count[1]$_DFF_P_/QN to exponent/x1_row[7]$_DFF_P_/D
    FLAT PASS at FF
    VDD: top 1.016% + tile 0.314% = 1.330% (at most 2.0%) pass
    VSS: top 0.879% + tile 0.287% = 1.166% (at most 2.0%) pass
    slow: top registers 394.5 to 459.3 ps (mean 426.1), tile clock pins 200.2 to 217.3 ps, tile registers 372.8 to 438.4 ps, skew 86.5 ps
    fast: top registers 239.0 to 303.6 ps (mean 279.5), tile clock pins 135.7 to 149.9 ps, tile registers 239.7 to 285.4 ps, skew 64.7 ps
    pass: utilization 57.3% against 57% within half a point
    pass: aspect 1.0500:1, 0.000 um from 1.05:1 against a step of 0.054 um
    pass: SLVT share 0.5% of 16717 logic cells, at most 28%
    pass: SLVT share 2.1% of 14495 logic cells, at most 28%
    check_flow: passed

Every figure equals ``array-route-6``'s, whose project checks passed on the
same cells and timing.

Release runs
------------

``signoff run --release`` ran in the same clone on the same databases, in
runs of their own at six cores beside the sign-off steps::

    SIGNOFF PASS cbfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cbfp_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 85 minutes beside the others (DRC 5,104 s),
and its DRC sampled the same 224 windows.
