array-route-6: both levels from a clean checkout by make signoff
=================================================================

Run ``array-route-6`` is ``make signoff`` in a fresh clone of the
repository with an empty build folder, at eight threads for each flow run. It
started at commit 18c5a28. The clone was brought to 72fdfd3 before its ECO
stage began and to 1d8497a before its top's GDS stage and sign-off. Every
stage before the ECO has the same inputs at the three commits, and
``flow/run_stage.sh`` keys each stage on its inputs' content. The tile's
flow, sign-off and the top's flow to its routed database took from 10:11
to 13:25, the ECO stage and GDS 30 minutes, the top's sign-off 71 minutes
(DRC 4,050 s of it).

The run reproduced the working build. The tile's figures equal
``tile-route-4``'s to the last digit, and the top's global route ended with
121,534 vias as ``array-route-5``'s did.

cbfp_tile
---------

``signoff run`` gave SIGNOFF PASS with 28 checks passed: setup +18.7 ps at
SS, hold +10.5 ps at FF, IR 0.31%, power 7.78 mW, utilization 57.3%, DRC and
LVS clean. The shift simulation of its chains passed.

cbfp_array
----------

The ECO stage (commit 72fdfd3, held wiring as special-net wiring) buffered
the 11 nets over their slew limit with 11 cells, put 13 hold buffers on 12
compute inputs and routed 55 nets with 0 markers. Sign-off::

    OPEN  routing      5 of 6 items passed, 875 s
            fail rules/Corner_Spacing/M3: 1 ... net10892 and result/_0001_ at 18.063 31.381 um [open: ...]
    OPEN  drc          3 of 4 items passed, 4050 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (18.06, 31.38) in cbfp_array; stock blocks have none [open: ...]
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN cbfp_array (not signed off): 27 passed; open: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, with setup +5.0 ps and hold +5.4 ps at every corner
in both modes, no pin over a slew limit, port skew 32.2 ps, clock slew
53.2 ps, IR 1.02% on the top's grid, power 134.25 mW, LVS clean. The one
item, open in ``signoff/pending`` for this run, is the corner spacing
between a net that the stage routed and one that it held, which the
router does not check against special-net wiring (``array-eco-5``).

Project checks
--------------

The ten steps of ``make signoff`` ended ``10 passed, 0 failed`` (the
top's sign-off step counts as passed because an OPEN verdict exits 0, and
its verdict is the one above)::

    SCAN PASS                                   (tile, 4 chains)
    SCAN PASS                                   (top, 21 chains)
    FOUR STATE PASS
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
    ARRAY SKEW PASS: at most 100 ps
    pass: utilization 57.3% against 57% within half a point
    pass: SLVT share 2.1% of 14495 logic cells, at most 28%

Flat hold at FF, which missed by 5.9 ps on four input ports in
``array-route-5``, passes. The ECO stage's extra 20 ps at the compute
inputs took the worst of them (``op_code[2]``) out of the list, and the
worst path is now a tile-to-top lane count at +7.6 ps beside the +5.4 ps
of an internal path.
