counter-clear-3: release 1.0 and the counter clear ECO from a clean checkout
============================================================================

Run ``counter-clear-3`` built and signed off both releases' databases in a
fresh clone whose build folder started empty, with nothing changed in the
clone during the run. The clone was made at commit 3e781f0, where ``make
tile-final array-gds`` built release 1.0's tile and top from 03:37 to
07:23. At 06:51 the clone was moved to commit ad212a3, which leaves the
inputs and commands of every release 1.0 stage as they were, and ``make
signoff`` ran there. It took the release stages from the build in progress
(each stage's lock held it until the other make had finished the stage,
which it then found up to date), built the ECO, and ran the three
sign-offs and the project's checks in the phases of ``scripts/run_phases.sh``.
The machine also ran ``make ci`` (31 minutes) and ``signoff run
--release`` on the working build meanwhile, so the times below are longer
than the flow needs alone.

::

    == tile-final passed 1
    == tile-signoff passed 1417
    == counter-clear-gds passed 2741
    == array-signoff passed 4832
    == counter-clear-signoff passed 4912
    == tile-scan-check passed 43
    == array-scan-shift passed 1948
    == four-state passed 4
    == flat-timing passed 605
    == ir-total passed 0
    == array-skew passed 39
    == final-targets passed 9
    == ci-flow passed 39
    == counter-clear-scan-shift passed 1939
    == counter-clear-four-state passed 4
    == counter-clear-flat-timing passed 587
    == counter-clear-ir-total passed 0
    == counter-clear-skew passed 41
    == counter-clear-final-targets passed 9
    19 passed, 0 failed

The databases equal the working build's. The tile's routed database is
byte for byte that of ``tile-route-4``, the released top's DEF that of
``array-eco-6`` and ``array-route-7``, and the changed top's DEF that of
``counter-clear-2``. The patched synthesis netlist differs from the
working build's only in the source paths of its attributes.

Sign-off:

==============================  ===================  ====================  ====================
Level                           Verdict              Setup, hold (ps)      DRC (sample of 224)
==============================  ===================  ====================  ====================
``cbfp_tile``                   SIGNOFF PASS, 28     +18.672, +10.458      clean
``cbfp_array`` (release 1.0)    SIGNOFF PASS, 30     +5.013, +5.379        clean, 4,820 s
``cbfp_array-counter_clear``    SIGNOFF PASS, 31     +5.013, +5.331        clean, 4,899 s
==============================  ===================  ====================  ====================

The changed top's 31 checks include frozen (no change to ports, pins, pin
order, outline, clock tree or placement), equiv against the patched RTL's
synthesis, the goals (11 cells added, 51 nets routed again, no base cell
moved, resized or removed) and the record against ``runs/signoff.csv``.

``make signoff`` took 2 hours 54 minutes, from 06:51 to 09:45, on the
release stages that the earlier make had built. Its last phase ran the
project's checks on both tops side by side:

===============================  ==============================  ==============================
Check                            release 1.0's top               changed top
===============================  ==============================  ==============================
scan shift                       21 top chains shifted through   21 top chains shifted through
                                 (and 4 of the tile)
four-state reset simulation      PASS, three orders              PASS, three orders, patched
                                                                 bench and RTL
flat timing                      setup +10.8 ps SS, hold +5.4    setup +10.7 ps SS, hold +5.3
                                 ps FF                           ps FF
IR over both levels              1.330% VDD, 1.166% VSS          1.330% VDD, 1.166% VSS
skew over all flops              86.5 ps SS, 64.7 ps FF          86.5 ps SS, 64.7 ps FF
final targets                    SLVT 2.1% of 14,495 cells,      SLVT 2.1% of 14,506 cells,
                                 floorplan passed                floorplan passed
===============================  ==============================  ==============================

The tile's final targets (57.3%, 1.0500:1, SLVT 0.5%) and the CI flow
check passed as well.
