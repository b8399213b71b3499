Release 1.1
===========

Release 1.1 of ``cbfp_array`` is commit ad212a3. It is release 1.0 with
the counter clear ECO, which brings the registers to revision 0x02: a
write to any event counter zeroes all five at one compute edge, and ID
reads revision 0x02. The tile is release 1.0's, byte for byte. The released
top is the ``counter_clear`` flow variant's final database, made from
release 1.0's routed top by ``flow/cbfp_array/counter_clear.tcl``.

One ``make signoff`` from a clean clone at ad212a3 (``counter-clear-3``)
built release 1.0's tile and top, then the ECO, and gave SIGNOFF PASS at
all three configurations. The commits after ad212a3 change only documents
and run records, none of which ``make signoff`` reads.

==============================  ====================  ======================  ====================
Configuration                   make signoff          signoff run --release   hand-off read-back
==============================  ====================  ======================  ====================
``cbfp_tile``                   SIGNOFF PASS, 28      release 1.0's           PASS, handoff-6
``cbfp_array`` (release 1.0)    SIGNOFF PASS, 30      release 1.0's           PASS, handoff-5
``cbfp_array-counter_clear``    SIGNOFF PASS, 31      SIGNOFF PASS, 31        PASS, handoff-6
==============================  ====================  ======================  ====================

``signoff run --release`` on the changed top ran with ad212a3's
configuration on the working build's database (``counter-clear-2``),
whose DEF equals the clean run's, in a run of its own at five threads (116
minutes, DRC 6,976 s of it)::

    PASS  drc          3 of 3 items passed, 6976 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cbfp_array-counter_clear: 31 passed; not applicable: antenna, rebuilt, faults

The tile and release 1.0's top are the databases that release 1.0's
``--release`` runs passed on (``release-1.0.rst``), byte for byte and by
DEF.

The hand-off views of the changed top (``handoff-6``) pass all 52
read-back checks, and its LEF and pin order equal release 1.0's byte for
byte. ``make ci`` passed from a fresh clone with an empty HOME at ad212a3
(7 of 7 steps, 31.5 minutes while a ``make signoff`` shared the machine)
and again at 8123303, which changes only documents and records after
ad212a3, in 25 minutes on an otherwise idle machine::

    == function passed 447
    == counter-clear-function passed 527
    == ci-flow passed 653
    == early passed 303
    7 passed, 0 failed

What changed against release 1.0, and the ECO's own figures, are in
``counter-clear-2.rst``. The project's checks of ``counter-clear-3`` on
the changed top:

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
scan shift through every chain     PASS, 21 chains of the top and 4 of the tile
four-state reset simulation        PASS, three orders, patched bench and RTL
flat timing                        setup +10.7 ps at SS, hold +5.3 ps at FF
IR over both levels                1.330% VDD, 1.166% VSS, at most 2% a rail
skew over all flops                86.5 ps at SS, 64.7 ps at FF, at most 100 ps
final targets                      SLVT 2.1% of 14,506 cells, floorplan and scan targets
=================================  ==========================================================

The same checks passed on release 1.0's top in the same run, with release
1.0's figures.

Open at release, none of which a target or a sign-off check fails on:

- The stage routes again 20 held nets whose M1 or M2 wiring runs over a
  new gate, two clock leaf nets among them, besides the 32 changed nets.
- One mutant in the new logic survives, the SATURATED gate held open,
  which changes only power (``mutants.rst``).
- ``make ci`` takes 25 minutes, up from release 1.0's 23.
- Release 1.0's open items stand, among them shift-mode hold at FF as the
  smallest margin (+4.9 ps) and the top's DRC on the deck's sample of 224
  of 1,120 windows.
