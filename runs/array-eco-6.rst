array-eco-6: the ECO stage with held wiring as obstructions, signed off
=======================================================================

Run ``array-eco-6`` took the top's ECO stage of commit f7e1571 in the
working build, at eight threads, from ``array-route-5``'s routed database
(equal to ``array-route-6``'s), and then its final report, GDS and
``signoff run --record``. The stage holds the wiring of every net it does
not route as routing obstructions of the same shapes (``array-eco-5``).

ECO stage::

    ECO: 11 pins over their slew or capacitance limit
    ECO: repair on 11 nets, 21684 held
    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    ECO: 24 cells new, moved or of another outline; 48 nets to route
    ECO: 7 routed nets run over changed cells
    ECO: routing 55 nets, 20479 routed nets held as 339581 obstructions
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

On its own extraction: setup +5.01 ps, hold +5.03 ps, no pin over a slew
or capacitance limit.

Sign-off (``signoff run --record``, 73 minutes, DRC 3,951 s of it)::

    PASS  electrical   13 of 13 items passed, 104 s
    PASS  slack        30 of 30 items passed, 114 s
    PASS  routing      6 of 6 items passed, 771 s
    PASS  lvs          7 of 7 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 3951 s
    SIGNOFF PASS cbfp_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +5.013 ps and hold +5.379 ps (worst over corners and
modes), port skew 32.2 ps, clock slew 53.2 ps, clock skew 64.8 ps, IR
1.016% (7.11 mV), power 134.25 mW, 2,121.2 um2 of the top's own cells,
110,266 um2 of die. The run wrote the top's rows of ``runs/signoff.csv``.
``signoff/pending`` was empty for it.

Not run on this database: the project's checks (shift simulation, flat
timing, skew over all flops, IR over both levels, final targets), which
passed on ``array-route-6``'s database, whose cells and timing are the same
and whose ECO wiring differs; and ``signoff run --release``.
