Release 1.0
===========

Release 1.0 of ``cbfp_array`` and its tile ``cbfp_tile`` is commit b0e39d1,
which added this record. Both levels are signed off. One ``make signoff`` from a
clean checkout of commit 1559350 (``array-route-7``) gave SIGNOFF PASS at
both levels, and every project check passed. The commits after 1559350
change documents, run records and the hand-off scripts only, none of which
``make signoff`` reads, so the release builds the same databases.

==========  ====================  ======================  ====================
Level       make signoff          signoff run --release   hand-off read-back
==========  ====================  ======================  ====================
cbfp_tile   SIGNOFF PASS, 28      SIGNOFF PASS, 28        PASS, handoff-5
cbfp_array  SIGNOFF PASS, 30      SIGNOFF PASS, 30        PASS, handoff-5
==========  ====================  ======================  ====================

The ``--release`` runs were made in the clean clone of ``array-route-7``
on its databases, each in a run of its own. The views come from ``make
handoff`` at commit f5e09f7 on the same databases (``handoff-5``), whose 52
read-back checks over both levels pass. Neither views nor databases are
committed. ``make signoff`` and ``make handoff`` rebuild them.

Project checks of ``array-route-7``:

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
scan shift through every chain     PASS, 4 chains of the tile and 21 of the top
four-state reset simulation        PASS, both resets together and each alone
flat timing                        setup +10.8 ps at SS, hold +5.4 ps at FF
IR over both levels                1.330% VDD, 1.166% VSS, at most 2% a rail
skew over all flops                86.5 ps at SS, 64.7 ps at FF, at most 100 ps
final targets                      tile 57.3% at 1.0500:1, SLVT 0.5% tile and 2.1% top
CI flow                            tile placed and held to the floorplan and scan targets
=================================  ==========================================================

``make ci`` passed on b0e39d1 from a fresh clone with an empty HOME
(``env -i HOME=<empty> .ci/run``), in 23 minutes beside another sign-off
run::

    == model-check      17 passed, 0 failed
    == function, four-state, ci-flow, early
    5 passed, 0 failed

Open at release, none of which a target or a sign-off check fails on:

- Hold in shift mode at FF is the top's smallest margin, +4.9 ps in
  OpenSTA on the hand-off SPEF.
- The timing views carry the latest clock-to-output path only, so a
  core-level hold check sees register outputs later than they are. Hold
  across a level boundary is judged by flat timing.
- ``write_spef`` leaves the slash unescaped in the names of nets that repair
  cloned from hierarchical ones. The hand-off SPEF escapes them, and the
  flow's own sessions still drop their parasitics (STA-1650 warnings).
- ``signoff`` refuses ``--release`` together with ``--record``, so the two
  ran separately.
- The top's DRC is a sample of the die's windows (two draws of 224 of 1,120 windows, both clean, with an overlap that was not measured).
