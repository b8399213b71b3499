Release 1.2
===========

Release 1.2 rebuilds both levels from RTL with release 1.1's function
(register revision 0x02) to draw less power on the bench's workload, and
places spare cells for a later metal-only ECO. This record gives what the
release runs built and judged, and what stays open.

How the release was built
-------------------------

Two builds, each a fresh clone with its own build folder, made the
release's databases. Every flow stage is keyed on the content of its inputs
and its command line (``flow/run_stage.sh``), so a stage that a later
commit leaves as it was is taken over, not built again.

``release-1.2-1``
    A clone of ea83864 with an empty build folder, ``make signoff``
    (eight threads). It built the tile from RTL to GDS in 81 minutes. The
    tile's sign-off then failed one check, slew, on 15 pins of one net at up
    to 328.9 ps against 320 (``m2_acc[2]``'s Q inverter, an RVT INVx1 after
    power recovery). Commit bde4d78 adds the slew ECO to the tile's final
    stage; in the same build only that stage and the tile's views ran again,
    and the views came out byte for byte as before. The tile then signed off
    (SIGNOFF PASS, 27 checks, ``--record``). The top built on it missed
    setup at global routing by 55 ps (issue code into tile (3, 3)); that
    build was stopped in detailed routing.
``release-1.2-2``
    A clone of e164ade, which clocks the sequencer's issue registers 50 ps
    early (``doc/specification.rst``, Clocks). Its build folder started as
    a copy of ``release-1.2-1``'s tile and of the top's synthesis,
    floorplan and placement, which ``make`` found up to date at e164ade;
    every later stage of the top ran there. Global routing ended at
    +1.7 ps against the repair's 20 ps margin (``release-1.2-1``: -55 ps).
    The ECO stage on the routed top left -0.95 ps of setup and +3.5 ps of
    hold on its own extraction, under the +5 ps goals. Commit 9b1984e
    raised its margins (-0.79 and +5.1 ps), and commit aed9f6f reads the
    extraction again between two setup rounds (-1.00 and +5.1 ps); each ran
    again from the same routed database, and the last is the top signed off
    below.

``release-1.2-3``
    A clone of e577f60 with an empty build folder, ``make signoff
    SIGNOFF_FLAGS=--record`` (eight threads; the sign-offs at six and
    eight). It built the tile from RTL to GDS in 66 minutes (SIGNOFF PASS,
    27 checks, ``--record``; then SIGNOFF PASS, 28 checks, ``--release`` at
    7a8b468, which adds only the tile's record), and the top from RTL to
    its routed database. The routed top read -23.9 ps of setup and
    -11.25 ps of hold before the ECO stage (16 tile pins over the views'
    120 ps input slew), and +8.72 and +3.66 ps after it (hold at SS into
    ``sequencer/port_issue``, under the +5 ps goal). Commit 566c02c read
    the extraction again before hold repair (+9.18 and +3.65 ps), and
    commit afea93d raised the ECO's hold margin from 8 to 13 ps (47 hold
    buffers; +8.73 and +12.99 ps on the stage's own extraction). Each time
    the clone moved to the new commit and ``make signoff`` ran again in the
    same build folder: every stage up to the routed top was up to date by
    content, and the ECO stage and everything after it ran again.

``release-1.2-4``
    A clone of 45b46e5 with an empty build folder, ``make signoff
    SIGNOFF_FLAGS=--record`` run once from start to end (eight threads; the
    sign-offs at six and eight). 45b46e5 differs from afea93d only in the
    top's ECO stage, which ends with corner rounds (``Corner spacing after
    the ECO`` below), and in ``signoff/pending``. The tile took 74 minutes
    from RTL to GDS (``make ci`` ran beside it), the top 121 minutes from
    RTL to GDS beside the tile's sign-off. The ECO stage found the same 16
    slew pins and routed the same 255 nets as in ``release-1.2-3``; its
    first corner round routed the same eight nets again, and its second
    found no marker between a routed net and another. ``signoff run
    --release`` then ran at both levels in the same build folder, each
    with its own ``--out``.

Sign-off
--------

=====================  =============================================  ===========================
Configuration          Run                                            Verdict
=====================  =============================================  ===========================
``cbfp_tile``          ``--record``, ``release-1.2-1`` at bde4d78     SIGNOFF PASS, 27 checks
``cbfp_tile``          ``--release``, ``release-1.2-2`` at 5446f29    SIGNOFF PASS, 28 checks
``cbfp_array``         ``--record``, ``release-1.2-2`` at aed9f6f     SIGNOFF FAIL, 26 passed
``cbfp_tile``          ``--record``, ``release-1.2-3`` at e577f60     SIGNOFF PASS, 27 checks
``cbfp_tile``          ``--release``, ``release-1.2-3`` at 7a8b468    SIGNOFF PASS, 28 checks
``cbfp_array``         ``--record``, ``release-1.2-3`` at afea93d     SIGNOFF FAIL, 25 passed
=====================  =============================================  ===========================

``release-1.2-2``'s tile ``--release`` run read the same databases as its
``--record`` run (the build folder was copied, and every tile stage was up
to date). ``release-1.2-3``'s tile runs read its own build folder; 7a8b468
adds only the tile's row of ``runs/signoff.csv`` to e577f60. Its tile
sign-off ran a third time, at afea93d with ``--record``, when ``make
signoff`` ran again there (SIGNOFF PASS, the same figures).

Tile
----

The tile's figures from its sign-off in ``release-1.2-3`` (e577f60,
``--record``), against release 1.1's (``counter-clear-3``) and
``release-1.2-2``'s (5446f29, ``--release``):

==================================  ============  =============  =============
Figure                              Release 1.1   release-1.2-2  release-1.2-3
==================================  ============  =============  =============
power on the workload, TT           7.782 mW      5.609 mW       5.608 mW
setup slack, SS                     +18.7 ps      +18.0 ps       +18.0 ps
hold slack, FF                      +10.5 ps      +14.4 ps       +14.2 ps
utilization, spares counted         57.3%         57.31%         57.32%
cell area                           2,593.6 um2   2,594.5 um2    2,594.6 um2
static IR drop                      0.31%         0.30%          0.30%
clock skew, clock slew              n/a           46.0, 36.9 ps  45.7, 37.4 ps
wire length                         95,386 um     98,717 um      98,706 um
mutants, all and control            30/30, 18/20  30/30, 18/20   30/30, 18/20
==================================  ============  =============  =============

The tile's timing view at SS asks for less setup at the issue inputs than
``release-1.2-2``'s (the first entry of each table in
``cbfp_tile_slow.lib``): ``ctl_code[0]`` -19.9 ps against 61.1 ps,
``ctl_code[1]`` 61.5 against 95.7, ``ctl_code[2]`` 42.3 against 137.6 and
``ctl_valid`` 63.0 against 103.4; ``ctl_acc``, ``ctl_exp`` and
``ctl_stall`` are as they were.

By unit (``scripts/power_breakdown.py`` on ``release-1.2-3``'s sign-off
folder; the instances add up to sign-off's 5.6082 mW):

================================  ======  ========  =============
Unit                              Cells   mW        release 1.1
================================  ======  ========  =============
alignment (to R and S)             2,884    1.187   1.151
accumulator file and read port     3,077    0.899   0.970
clock tree                           349    0.861   1.493
multipliers (to M1)                7,288    0.821   2.202
adders and drain rounding (to D)   1,217    0.623   0.630
product sum (M1 to M2)             1,557    0.319   0.525
operand registers (T1)               401    0.165   0.231
rotation path (T1 to M2)             245    0.160   new
feedthroughs, A, B and results       288    0.420   0.418
sign count (L)                       444    0.103   0.107
scan, reset, stall, valid bits       463    0.051   0.055
other (drives no endpoint)           108    0.000   0.000
total                             18,321    5.608   7.782
================================  ======  ========  =============

The tile's scan chains shift through at the release commit's netlist
(``make tile-scan-check``: 4 chains of 572 and 573 flops).

Top
---

The top's sign-off in ``release-1.2-3`` (afea93d, ``--record``, eight
threads, 50 minutes) failed one real check, routing; ``slack``,
``clocks`` and ``goals`` failed only on ``signoff/pending`` rows of
``release-1.2-2``'s misses that nothing failed under any more (those rows
are gone now)::

    FAIL  slack        30 of 31 items passed, 65 s
            fail pending/setup/func/SS: nothing fails under the pending row cbfp_array:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 18 items passed, 504 s
            fail pending/port_skew/*: nothing fails under the pending row cbfp_array:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row cbfp_array:clocks:slew/*: remove the row
    FAIL  routing      5 of 7 items passed, 753 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: exponent/_1019_ and exponent/net5728 at 29.534 162.405 um, exponent/_1422_ and net10875 at 22.730 15...
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_0_sequencer/g_column[3].column_clock and net7285 at 295.443 7.238 um
    PASS  drc          3 of 3 items passed, 2960 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/setup_slack_ns: nothing fails under the pending row cbfp_array:goals:setup_slack_ns: remove the row
    SIGNOFF FAIL cbfp_array (not signed off): 25 passed; failed: routing, slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ============  =============  =============
Figure                              Release 1.1   release-1.2-2  release-1.2-3
==================================  ============  =============  =============
power, array with 16 tiles          134.25 mW     99.05 mW       98.96 mW
power, top's own logic              9.737 mW      9.307 mW       9.230 mW
top's clock tree                    3.489 mW      3.016 mW       2.982 mW
setup slack, SS (tile views)        +5.0 ps       -1.0 ps        +8.7 ps
hold slack, worst corner            +5.4 ps       +5.1 ps        +13.1 ps (SS)
port skew, clock slew               32.2, 53.2    54.5, 83.2 ps  36.6, 31.8 ps
clock skew (sign-off's figure)      64.8 ps       95.6 ps        72.9 ps
static IR drop, top alone           1.02%         0.73%          0.73%
cell area                           2,121.2 um2   2,204.4 um2    2,204.1 um2
wire length                         194,329 um    196,490 um     193,883 um
mutants, all and control            27/30, 17/20  27/30, 17/20   27/30, 17/20
routing rules                       pass          pass           4 corner spacing items
==================================  ============  =============  =============

The worst setup path is ``sequencer/count_issue`` into tile (3, 3)
``ctl_valid``. The worst hold at SS runs from
``tracking/s_drain`` to ``result/res_valid``, at FF from
``tracking/t1_acc[2]`` into a scan input. The four routing items lie
between a net that the ECO stage routed again (``exponent/net5728``,
``net10875``, ``net5779``, and the leaf net of
``sequencer/g_column[3].column_clock``, which ran over a changed cell) and
a held net's or a cell's shape. That ECO routed 255 nets around 47 hold
buffers and 16 slew buffers; ``release-1.2-2``'s, with 15 hold buffers,
left none. The router holds every other net as obstructions and does not
check convex corners against them (``array-eco-5.rst``).

The top's own power by unit (``scripts/power_breakdown.py`` on
``release-1.2-3``; the 697 spare cells draw nothing): clock tree
2.982 mW, port register P 2.700 mW (A and B), block-exponent loop
1.352 mW, operand strip 0.870 mW, sequencer 0.727 mW, result register Q
0.370 mW, bus registers 0.133 mW, scan and reset 0.095 mW.

``release-1.2-2``
~~~~~~~~~~~~~~~~~

The top's sign-off (``release-1.2-2`` at aed9f6f, ``--record``, ten
threads, 55 minutes) passed 26 checks and failed three::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.001 ns (at least 0), sequencer/issue_code[0]$_DFF_P_/QN to g_column[3].g_row[3].tile/ctl_code[0]
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.05452 ns (at most 0.05085), sequencer/issue_exp[0]$_DFF_P_/CLK at 0.3813, mean 0.4359; 12 of 1564 port registers over
            fail slew/func/TT: 83.151 ps (at most 60), result/g_column[0].column_saturated[4]$_DFF_P_/CLK; 13 of 2278 pins over
    FAIL  goals        5 of 6 items passed
    SIGNOFF FAIL cbfp_array (not signed off): 26 passed; failed: slack, clocks, goals

==================================  ============  ============
Figure                              Release 1.1   Release 1.2
==================================  ============  ============
power, array with 16 tiles          134.25 mW     99.05 mW
power, top's own logic              9.737 mW      9.307 mW
top's clock tree                    3.489 mW      3.016 mW
setup slack, SS (tile views)        +5.0 ps       -1.0 ps
hold slack, FF                      +5.4 ps       +5.1 ps
port skew, clock slew               32.2, 53.2    54.5, 83.2 ps
static IR drop, top alone           1.02%         0.73%
cell area                           2,121.2 um2   2,204.4 um2
wire length                         194,329 um    196,490 um
mutants, all and control            27/30, 17/20  27/30, 17/20
==================================  ============  ============

The top's own power by unit (``scripts/power_breakdown.py``; the 697
spare cells draw nothing): clock tree 3.016 mW, port register P 2.699 mW
(A and B), block-exponent loop 1.335 mW, sequencer 0.786 mW, operand strip
0.870 mW, result register Q 0.370 mW, bus registers 0.133 mW, scan and
reset 0.096 mW.

The setup miss. The issue code into tile (3, 3) ``ctl_code[0]`` runs
through eleven buffers from the sequencer in the control column, and its
last wire takes 79 ps and arrives at 240 ps of slew into a BUFx12f. The
tile's view asks 104.9 ps of setup at that pin (release 1.1: 61.4 ps), and
188.1 ps at ``ctl_code[2]`` (165.8 ps): release 1.2's tile takes the issue
code at its multiply gate's enable and its rotation selects. Flat timing
through the tile's netlist and extraction reads +15.3 ps at SS over every
path (+19.8 ps from the issue registers into tile (3, 3)), so the view is
about 16 ps pessimistic at that pin. Inside the tile (its final database
with sign-off's extraction), ``ctl_code[0]`` passes three BUFx2 that hold
repair added, about 140 ps at SS, before ``t1_drain``. They are there for
release 1.2's T1 registers behind the multiply and update gates
(``t1_conjugate``, ``t1_swap``, ``t1_negate_rotated_*``), clocked about
20 ps after the tile's mean arrival at FF, against the tile's minimum input
delay of 0 ps; at FF those paths keep 28 to 39 ps of hold slack with them.
At FF the near tile (0, 0) takes the issue code about 2 ps before its
mean clock arrival (flat timing at ``release-1.2-2``), so the tile's
minimum input delay of 0 ps is real, and the locked port budget keeps it
there. The buffers stood on the trunk because hold repair buffers a path
at its first driver whose loads include a violation, here the port's own
net; ``t1_drain``, setup's path at the top, kept 19.6 ps of hold at FF
without them. The attempts:

=============================================  ===============  ====================
Attempt                                        Routed, ECO      State
=============================================  ===============  ====================
issue registers 50 ps early (e164ade)          -55 -> +1.7 ps   at global routing
ECO margins 17 and 8 ps (9b1984e)              -0.79 ps         hold +3.5 -> +5.1 ps
extraction re-read between rounds (aed9f6f)    -1.00 ps         signed-off database
second round without threshold swaps           -1.00 ps         probe, not landed
tile: issue inputs' minimum delay 40 ps        not built        refused (see below)
  (7ea2f4c)
tile: issue hold buffers off the trunk, issue  see release-1.2-3  ``release-1.2-3``
  registers 25 ps early (e577f60)
=============================================  ===============  ====================

Commit 7ea2f4c gave the tile's issue inputs a minimum input delay of
40 ps. Sign-off's constraint check refused it in the tile's early run
(``make ci``): the locked port budget for ``ctl_*`` asks for a minimum of
at most 0 ps. The build started on it was stopped in the tile's detailed
routing. Commit e577f60 keeps the 0 ps floor and moves the hold buffers
instead: where an issue input drives register inputs and logic after its
input buffer, the register inputs move behind a buffer of their own, and
the port's and the input buffer's nets are held from repair (dont_touch),
so hold repair buffers the registers' branches. In ``tile-branch-trial``
(the tile's tree and global routing on ``release-1.2-2``'s placement) the
paths from ``ctl_code[0]``, ``ctl_code[1]``, ``ctl_code[2]`` and
``ctl_valid`` gained 89, 33, 99 and 38 ps of setup slack at SS after the
tree (placement estimate), hold from every issue input stayed at 15.2 ps
or more at FF, 714 hold buffers against 716, and global routing read the
same +12.9 ps as before.

After each ECO repair the stage's own timing read +10.6 to +17.9 ps,
and its extraction of the routed result -0.8 to -1.0 ps: the repair swaps
thresholds and sizes on that route, and times the changed nets on global
routing's estimate, while the 79 ps wire stays as drawn.

The port skew miss comes from the same offset: the 12 issue registers are
the port registers of ``op_code`` and ``op_exp``, and stand 54.5 ps before
the mean, against a bound of 50.85 ps. The clock slew miss is on the copy
of column 0's result gate that the tree step makes for its early far
registers: 12 saturation flags and one more flop hang on one BUFx12f leaf
(83.2 ps at TT); release 1.1's tree made no such copy for that column.
Read from the database, that copy served two groups 140 um apart: four
saturation flags in the control column and eight data flops in the south
strip, with the copy and its leaf between them.

Commits 7ea2f4c and c45c267 change the top's tree step. Far registers on
one side of their branch are split by place (joined within 20 um), each
group with its own copy of the gate, and a register more than 30 um from
the median of its leaf's registers moves to the leaf of the same tree and
level nearest it (within 15 um): two of the control column's empty flags
hung on a leaf 80 um south, at 57 ps on the placement estimate.
``cts-trial`` ran the tree step on ``release-1.2-2``'s placement and tile:
the worst clock pin at TT on the placement estimate fell from 88.0 ps to
24.8 ps, and the issue registers stood 36 ps before the tiles' mean at
40 ps early.

Corner spacing after the ECO
----------------------------

``corner-trial`` took ``release-1.2-3``'s ECO database (afea93d,
``6_1_fill.odb``) in a scratch folder, at eight threads. The router's
checker (``drt::check_drc``) over the whole die, in a session of its own,
gave 184 markers. Four of them named a net that the ECO stage had routed
and another net, and they were the four items of sign-off's routing check;
the other 180 name one net, or two nets that the stage left alone, and
sign-off's routing check reported none of them. Routing the eight nets of
the four markers again, with every other net held as in the stage, took
80 s; the checker then gave 180 markers, none between a routed net and
another, and ``signoff run --only routing`` on that database passed (6 of
6 items, 279 s)::

    ECO: Corner Spacing between exponent/_1519_ and net5779
    ECO: Corner Spacing between exponent/_1422_ and net10875
    ECO: Corner Spacing between exponent/_1019_ and exponent/net5728
    ECO: Corner Spacing between clknet_leaf_0_sequencer\/g_column\[3\].column_clock and net7285
    ECO: round 1: 184 markers, 8 nets at markers between a routed net and another
    ECO: routing 8 nets, 20643 routed nets held as 345717 obstructions
    ECO: round 2: 180 markers, 0 nets at markers between a routed net and another
    PASS  routing      6 of 6 items passed, 279 s

Three ways of running this inside the ECO's own session failed on the way
(ed63872 to 45b46e5): the checker in the session that had routed read no
marker at all; a second ``detailed_route`` there stopped on the held nets'
guides (DRT-0218); and after a check in a session the router took every
net as its own to route (22 GB after six minutes, stopped), where the
eight nets alone took 3 GB. The router keeps the design as it first saw it
in a session. The ECO stage (``flow/cbfp_array/eco.tcl``) therefore ends
with rounds on its written database, each a check and, where the check
names nets, a routing step, each in a session of its own
(``flow/cbfp_array/eco_corners.tcl``), up to three rounds and a last check.

Project checks
--------------

From ``release-1.2-3``'s last ``make signoff`` at afea93d (its fourth
phase, after the top's sign-off; 11 of its 12 steps passed, the top's
sign-off failed), and ``make handoff HANDOFF_BUILD=`` on the same
databases:

=================================  ==================================================  =========================
Check                              Result                                              Run
=================================  ==================================================  =========================
scan shift through every chain     top: PASS, 21 chains, each shifted through          ``make array-scan-shift``
                                   tile: PASS, 4 chains of 572 and 573 flops            ``make tile-scan-check``
four-state reset simulation        PASS, both release orders                           ``make four-state``
flat timing                        setup +5.7 ps at SS (tile (3, 1) ``lane_count``      ``make flat-timing``
                                   into X1), hold +7.9 ps at FF, PASS
IR over both levels                1.030% VDD, 0.874% VSS, PASS                         ``make ir-total``
skew over all flops                92.2 ps at SS, 68.8 ps at FF, PASS                   ``make array-skew``
final targets                      tile 57.3% (0.27 points of spares), SLVT 0.1% and    ``make final-targets``
                                   1.4%, PASS
hand-off views                     outlines, pins and pin order equal release 1.1's,    ``make handoff``
                                   52 of 52 read-back checks, PASS
=================================  ==================================================  =========================

Flat setup fell from +15.3 ps (``release-1.2-2``) to +5.7 ps, on the lane
count of tile (3, 1) into the X1 row register; the top's sign-off, which
times the tiles by their views, reads no path under +8.7 ps, and why the
flat path reads less there was not analysed. The issue code's top-to-tile
paths read +49.0 ps or more flat. ``make ci`` passed at
e577f60 from a fresh clone with an empty HOME (6 of 6 steps, 785 s).

``release-1.2-4`` results
-------------------------

At 45b46e5, from an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` ran 12 steps and passed all 12 (tile-final
4420 s, tile-signoff 1340 s, array-gds 7288 s, array-signoff 3272 s,
tile-scan-check, four-state, flat-timing 582 s, ir-total, array-skew,
final-targets, ci-flow, array-scan-shift 1597 s)::

    SIGNOFF PASS cbfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 696 s
    PASS  drc          3 of 3 items passed, 3262 s
    SIGNOFF PASS cbfp_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Then, in the same folder, each with its own ``--out``::

    SIGNOFF PASS cbfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cbfp_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: tile 5.6082 mW, setup +18.0 ps, hold +14.2 ps; array 98.961 mW,
setup +8.73 ps, hold +13.05 ps, wire length 193,882 um. Flat timing setup
+5.7 ps at SS (tile (3, 1) ``lane_count[0]`` into ``exponent/x1_row[6]``),
hold +7.9 ps at FF; skew 92.2 ps SS, 68.8 ps FF; IR 1.030% VDD, 0.874%
VSS; tile 57.3%, SLVT 0.1%; scan 4 tile chains and 21 top chains shifted
through; four-state pass. ``make ci`` at 45b46e5, empty HOME: 6 of 6,
832 s. ``runs/signoff.csv`` holds both rows from this run.

The flat setup path ends in ``hold10991`` (HB4xp67, 134 ps at SS), which
the top's ECO hold repair added (it is not in the database before the
ECO); the tile's launching clock arrives 34.5 ps after X1's at SS there.

Open
----

- Nothing in ``signoff/pending``.
- ``make handoff`` was not run again in ``release-1.2-4``; its 52 of 52
  read-back checks are from ``release-1.2-3``, whose databases equal this
  run's up to the top's corner rounds.
- Flat setup +5.7 ps leaves 0.7 ps over its target (above).
