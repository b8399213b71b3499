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

The figures were setup +5.013 ps and hold +5.379 ps (worst over corners
and modes), port skew 32.2 ps, clock slew 53.2 ps, clock skew 64.8 ps, IR
1.016% (7.11 mV), power 134.25 mW, 2,121.2 um2 of the top's own cells,
110,266 um2 of die. The run wrote the top's rows of ``runs/signoff.csv``.
``signoff/pending`` was empty for it.

``signoff run --release`` on the same database, in a run of its own
(sign-off refuses ``--release`` together with ``--record``), 80 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cbfp_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project checks ran on this database in the working build, at commit
7d3f754 and with the same figures as on ``array-route-6``'s
(``make array-scan-shift flat-timing ir-total array-skew final-targets``)::

    SCAN PASS                                   (21 chains)
    flat setup WNS 10.8 TNS 0.0
    FLAT PASS at SS
    flat hold WNS 5.4
    FLAT PASS at FF
    VDD: top 1.016% + tile 0.314% = 1.330% (at most 2.0%) pass
    VSS: top 0.879% + tile 0.287% = 1.166% (at most 2.0%) pass
    slow: top registers 394.5 to 459.3 ps (mean 426.1), tile clock pins 200.2 to 217.3 ps, tile registers 372.8 to 438.4 ps, skew 86.5 ps
    fast: top registers 239.0 to 303.6 ps (mean 279.5), tile clock pins 135.7 to 149.9 ps, tile registers 239.7 to 285.4 ps, skew 64.7 ps
    ARRAY SKEW PASS: at most 100 ps
    pass: SLVT share 2.1% of 14495 logic cells, at most 28%
    check_floorplan: passed

``make ci`` passed on commit 7d3f754 from a clean clone with an empty HOME
(``.ci/run``, 5 passed, 0 failed).
