Release 1.3
===========

Release 1.3 mends two faults of the top's control column and lays out the
top again. The tile's RTL, flow and constraints are release 1.2's. This
record gives each fault, the test that shows it, the runs that built and
judged the release, and what stays open.

Faults and tests
----------------

Read ended by ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

In ``cbfp_handshake`` the compute side started an access on ``request_seen
&& !acknowledge``. When ``rst_n`` fell while the compute side's acknowledge
was crossing, the compute reset cleared ``acknowledge`` while the fabric's
request was still high, so ``access`` rose again and ``response_data`` was
loaded from registers in reset. The fabric sees the reset only at the
second ``hclk`` edge after the fall, so it still ended the data phase OKAY
and loaded ``hrdata`` from that bus. In zero-delay simulation the read
returned the reset value; on silicon the bus changes at a ``clk`` edge
within picoseconds of the ``hclk`` edge that loads ``hrdata``.

``access`` is now qualified by ``compute_reset_n``, so ``response_data``
stays held until the fabric has dropped its request, and the crossing
entry for ``handshake.response_data`` in ``signoff/cbfp_array.toml`` says
so. ``test=reset_read`` (``tb/cbfp_reset_read_tb.sv``) reads ``CONTROL``
(0x1) and ``ISSUED`` (12) at four ``hclk`` phases against ``clk``
(0, 254, 508 and 762 ps), with ``rst_n`` falling in 100 ps steps across
the whole data phase, 960 trials in all:

==============  ==============================================  ==========================
RTL             Result                                          Failing trials
==============  ==============================================  ==========================
release 1.2     FAIL: 480 OKAY, 480 ERROR                        40 OKAY with the reset value
release 1.3     PASS: 480 OKAY, 480 ERROR                        none
==============  ==============================================  ==========================

On release 1.2 the failing falls lay 6.05 to 6.85 ns after the read's
address phase, at every phase (1, 9, 6 and 4 fall positions per register
at 0, 254, 508 and 762 ps)::

    ERROR at 4920.551 ns, clk edge 4838: hclk phase 0 ps, rst_n 6.050 ns after H0:
    CONTROL read ended OKAY with 0x00000000, expected 0x00000001 or ERROR

The locked ``test=reset_cross`` sweeps the fall over ``clk`` offsets at one
``hclk`` phase and passes on both.

Drain before a clear
~~~~~~~~~~~~~~~~~~~~

In ``cbfp_sequencer``, ``issue_allowed = !next_clear && !stall_first``
kept the operation in P back for as long as a clear was pending, and the
clear waited until T1 to X2 were empty, so a drain taken just before a
clear paid the clear's wait and then its own six stages. With multiply-adds
of accumulators 0 to 15 at edges -16 to -1, a drain of accumulator 0 at
edge 0 and the clear pending from edge 2, the drain issued at edge 10 and
reached the register file at edge 16, against a bound of 12 (edge 7
without the clear).

A pending clear now only stops P from taking new operations. The operation
already in P issues as the hazard rule and the stall allow, and the clear
completes at the edge that ends its first pending cycle with P and T1 to X2
empty (``doc/specification.rst``, Clear). The bench is the locked copy,
whose ``test=clear`` keeps the drain latency bound on, and
``test=clear_drain`` sweeps a clear in 250 ps steps over a drain taken after
sixteen multiply-adds: plain, behind a hazard wait and on a held array
(492 trials), each result within 12 unheld edges and its value checked
against the order.

==============  ========================================  ==============================================
RTL             ``test=clear`` (locked bench)             ``test=clear_drain``
==============  ========================================  ==============================================
release 1.2     FAIL, 4 errors                            FAIL, 115 results 16 unheld edges after the
                                                          take (4 plain, 25 hazard, 86 held)
release 1.3     PASS                                      PASS, every result 7 to 12 unheld edges on
==============  ========================================  ==============================================

::

    drain 205 taken at clk edge 881 gave its result after 16 unheld edges, outside 7 to 12

Both benches ran under ``signoff run signoff/cbfp_array.toml --only
bench`` (15 of 15 items on release 1.3's RTL, 14 of 15 on release 1.2's)
and, for the extra bench, which signoff runs only under coverage and
mutants, under a scratch configuration that names it as the bench.

How the release was built
-------------------------

``release-1.3-1``
    A fresh clone with an empty build folder. ``make tile-final`` started
    at 10d6368 and was stopped in the tile's floorplan when the RTL
    changes landed; ``make array-gds`` then ran from cfca87d (eight
    threads). While it ran the clone moved to 7ccd134, whose comment
    change in ``rtl/cbfp_registers.sv`` landed before the top's synthesis
    started, and then to cc9aa97, which changes no flow input (the bench
    and its configuration).
    ``make signoff SIGNOFF_FLAGS=--record`` at cc9aa97 started beside it in
    the same folder: each stage is keyed on its inputs' content and command
    line and locked while it runs (``flow/run_stage.sh``), so both makes
    took turns and ``make signoff`` found the tile and the top up to date
    as the other make finished them. Its step times therefore include the
    waits (tile-final 3972 s, array-gds 9282 s; the top from RTL to GDS
    took 2 hours 14 minutes, 5_2_route 83 minutes of it). ``signoff run
    --release`` then ran at both levels in the same folder, each with its
    own ``--out``, at ceff6fc, which adds only both rows of
    ``runs/signoff.csv``.

The tile came out as in release 1.2 (SIGNOFF PASS, 27 checks, 5.6082 mW,
setup +18.04 ps, hold +14.23 ps). The top's ECO stage left +18.71 ps of
setup and +13.02 ps of hold on its own extraction; its first corner round
routed four nets again (``clknet_leaf_2_clk``, ``net11048``,
``exponent/_1012_``, ``net5754``) and its second found no marker between
a routed net and another.

Sign-off
--------

::

    SIGNOFF PASS cbfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 819 s
    PASS  drc          3 of 3 items passed, 4269 s
    SIGNOFF PASS cbfp_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =============  ===============
Top figure                  release 1.2    release 1.3
==========================  =============  ===============
power, with 16 tiles        98.961 mW      99.109 mW
setup, SS                   +8.73 ps       +18.75 ps
hold, FF                    +13.3 ps       +13.02 ps
hold, SS                    +13.05 ps      +13.76 ps
port skew at SS             36.6 ps        42.7 ps
wire length                 193,882 um     199,000 um
cell area                   2,204.1 um2    2,210.9 um2
==========================  =============  ===============

The worst setup path is now ``exponent/x1_row[4]`` into the column copy
``exponent/g_column[3].copy_shift[1]``; release 1.2's, the issue code into
tile (3, 3), reads more. The top's hold is least on a scan path inside the
result register at FF (``data[35]`` to ``data[37]``'s scan input) and on
``sequencer/issue_acc[3]`` into ``tracking/t1_acc[3]`` at SS. Why setup
gained 10 ps over release 1.2 in a run of the same flow was not analysed;
the RTL change moves the clear's terms, and placement then differs.

Project checks
--------------

From the same ``make signoff`` (its fourth phase; all 12 steps passed, in
334 minutes of wall time including the waits above) and ``make handoff
HANDOFF_BUILD=`` on the same databases:

=================================  ==================================================  =========================
Check                              Result                                              Run
=================================  ==================================================  =========================
scan shift through every chain     top: PASS, 21 chains, each shifted through (2536 s)  ``make array-scan-shift``
                                   tile: PASS, 4 chains                                 ``make tile-scan-check``
four-state reset simulation        PASS                                                ``make four-state``
flat timing, SS                    setup +18.7 ps (tile to top +28.7 ps), hold          ``make flat-timing``
                                   +13.5 ps (top to tile +63.3 ps), PASS
flat timing, FF                    hold +5.7 ps (tile (0, 0) ``s_sign[1]`` into         ``make flat-timing``
                                   ``result/g_column[0].data[31]``), PASS
IR over both levels                1.030% VDD, 0.874% VSS, PASS                         ``make ir-total``
skew over all flops                99.0 ps at SS, 75.6 ps at FF, PASS                   ``make array-skew``
final targets                      tile 57.3% (0.27 points of spares), SLVT 0.1% and    ``make final-targets``
                                   2.0%, PASS
hand-off views                     outlines, pins and pin order equal release 1.1's,    ``make handoff``
                                   52 of 52 read-back checks, PASS
=================================  ==================================================  =========================

Flat hold at SS is new in ``make flat-timing``. It was seen to fail once on
a bad input: the same run's netlists and SS extraction with the top's SDC
plus ``set_clock_uncertainty -hold 50`` on ``clk`` gave ``FLAT FAIL at SS:
hold WNS -28.5 ps`` and exit 1.

Flat hold at FF fell from +7.9 ps (``release-1.2-4``) to +5.7 ps, on a
tile output into the result register, and ``make array-skew`` reads
99.0 ps at SS against 100 ps (92.2 ps in ``release-1.2-4``). Both pass and
neither was analysed further.

Release runs
------------

At ceff6fc, which adds both rows of ``runs/signoff.csv`` to cc9aa97, in the
same build folder, each with its own ``--out`` and beside the checks
above::

    SIGNOFF PASS cbfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4433 s
    SIGNOFF PASS cbfp_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open
----

- Nothing in ``signoff/pending``.
- Flat hold at FF (+5.7 ps), the skew over both levels at SS (99.0 ps) and
  the top's setup gain over release 1.2 were not analysed (above).
