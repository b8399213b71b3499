array-route-5: the top with column copies of the R entry, through the ECO stage
===============================================================================

Run ``array-route-5`` took the top in the working build from synthesis to
GDS on the views of ``tile-route-4``, at eight threads, with the flow of
this round: the R entry register's column copies (commit 79d0d4c), placed
beside their columns and clocked from leaves of their own, far registers
behind copies of their gates, repair to 20% under every slew limit and to
20 ps of setup margin (4eb3033), and the ECO stage (4a1c2b5, f4cb693 and
the later change below). Detailed routing took 54 minutes and ended with 0
violations.

Clock tree and global route
---------------------------

The branch balance took 241 stages to a target of 450.4 ps at SS (flow
estimate), equal to the tiles' mean. After it the free registers stood at
435.5 to 469.8 ps, the four columns' copies at 455.6 to 456.4 ps, the
tiles' registers at 449.0 to 449.7 ps and the X1 gate, 30 ps late by
design, at 478.7 to 480.4 ps. Nine of result column 0's registers and two
of tracking's ``s_gate`` went behind copies of their gates.

Global route ended without overflow, with 15,367 cells. Its worst setup
path was +7.09 ps on a tile's ``scan_en`` pin, which sign-off does not
time. Repair had brought every other path to its 20 ps margin. Its 30
slew flags are all ``north_res`` pins of the north row, which are tied low
and which sign-off does not count.

The flow's final report, on its own extraction of the routed top, gave
setup +5.05 ps, hold +5.38 ps (sign-off's functional mode), and 11 tile
inputs over their 120 ps limit, up to 176.2 ps (tile (3, 3) ``ctl_empty``).

ECO stage
---------

Round 1 found the 11 pins, buffered 74 nets with 69 cells, routed 157 nets
(134 touched, 23 over changed cells) while 20,422 stayed held, and ended
with 0 routing violations. Its extraction left one pin over: tile (2, 1)
``ctl_valid`` at 131.1 ps, a net that the round had buffered. A second
round then stopped in the resizer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire7377/Y' and net 'net7376' at grid (272745, 54435): found route to 1 pins, expected 2

because the global routes of nets routed in the round before no longer
match them. With new nets estimated from placement in later rounds, the
stage ran again from the start. Round 1 gave the same result, and round 2
buffered 25 nets with 15 cells and then stopped in the router::

    [ERROR DRT-0218] Guide is not connected to design for net issue_b_data\[448\]

with 18,264 routed nets held against 20,422 in round 1, so about 2,200
nets had lost their wiring between the rounds. The cause was not found.
The stage was put back to the one round of commit f4cb693 (the multi-round
script is not committed), and its database from that round, made by the
committed script, is the one that went through sign-off below. A threshold
swap of the last pin's driver (BUFx6f from RVT to SLVT), made in a scratch
session, took it from 131.1 to 121.2 ps only.

Sign-off
--------

The timing, clock and electrical checks ran first on the ECO database
(``--only``), and then the whole ``signoff run``, which gave::

    SIGNOFF FAIL cbfp_array (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Timing, clocks and flat timing on sign-off's parasitics:

=====================================  ==================  ==================
Figure                                 array-route-4       array-route-5
=====================================  ==================  ==================
setup, func SS (views)                 -106.2 ps, R        +5.1 ps
hold, FF (views)                       +0.1 ps             +5.4 ps
slew at SS                             35 pins             1 pin, 131.1 ps
port skew at SS                        54.3 ps             32.3 ps
clock slew at TT                       44.7 ps             52.2 ps
flat setup at SS, all / top to tile    -86.9 ps            +10.5 / +30.0 ps
flat setup at SS, tile to top (X1)     +64.4 ps            +98.7 ps
flat hold at FF, all                   +0.1 ps             -5.9 ps
flat hold at FF, across the tiles      +0.1 ps             +7.1 ps
skew over all flops, SS / FF           108.4 / 80.7 ps     67.5 / 64.6 ps
=====================================  ==================  ==================

The worst setup path is now ``sequencer/issue_code[2]`` to tile (3, 3)
``ctl_code[2]``, and stage R has left the list. The flat hold miss is on four
input ports into the issue register (``op_code[2]`` to
``sequencer/issue_code[2]`` at -5.9 ps, then ``op_b_exp[1]``,
``op_code[1]``, ``op_code[0]``). Sign-off passes the same path at
+8.5 ps. Its port budget counts from a register at 259.3 ps at FF, while
the flat session's reference for the inputs stands at 244.9 ps. The issue
register, on the control gate's branch with six BUFx12f stages ahead of
the gate, arrives at 303.7 ps. The branches are balanced at SS
only, and the stage cells' delays scale differently to FF.

The ECO's routing
-----------------

The whole run failed ``routing`` and ``lvs`` on the ECO database::

    fail rules/Min_Area/M2: 12576 in .../routing/violations.txt: _00_ at 2.889 177.975 um, access at 6.021 193.671 um, access at 6.273 193.941 um and 12573 more
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 7.443 um

There are 15,914 rule items in all (minimum area on M2 to M6, corner spacing
on M2 to M4, three end-of-line items on M3) on 9,938 nets, almost all in the
control column and the south strip, where the top's cells stand densest.
Only 77 of those nets are among the ones that the ECO routed. The same check
on the flow's routed database before the ECO
(``signoff run --only routing``) passes all six of its items. So the ECO's
way of holding the untouched nets (their wiring turned into special wires
while the router runs, and attached again afterwards) leaves that wiring
failing these rules. A scratch check took the flow's routed database before
the ECO, turned all 20,510 routed nets into special wires and attached their
wiring again at once, with no routing in between, and
``signoff run --only routing`` passes all six items on it. So the damage
comes from the detailed route run while the nets are held, and not from the
holding itself. The pattern (V1 enclosure by M2 and minimum area on M2,
spread over every dense area) points at something that the router rewrites
for the whole block. The block's via definitions are the same before and
after the ECO (14, equal shapes). The wiring of a held net is not. Net
``access``, which the ECO did not route, has an M2 segment from 5.940 to
6.318 um before and two, 5.940 to 6.102 and 6.084 to 6.318 um, after, and 14
shapes more in all. Held and given back without routing, it stays identical.
A first trial that destroyed any wire the router might have written on a
held net before attaching the original again (in a build of its own, from
this run's routed database) gave the same re-encoded wire and the same
routing failures, so that change was not kept. Where the router rewrites the
held wiring was not found. The stage stays in the flow, since it is the only
route to the slew limit here, but its database is not sign-off clean until
the holding is replaced.

The DRC deck found the same damage in the GDS::

    fail rule/V1.M2.EN.2: 11055 of 'enclosure of V1 by M2 on one side : 5nm' at (18.84, 157.73) in cbfp_array, (19.02, 158.54) in cbfp_array, (19.48, 156.92) in cbfp_array and 11052 more; stock blocks have none
    fail rule/M3.S.6: 373 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (13.74, 153.30) in cbfp_array, (12.63, 157.28) in cbfp_array, (13.64, 158.59) in cbfp_array and 370 more; stock blocks have none

It also found 58 corner spacings on M2, 2 V1 spacings and the missing M2
wire. The GDS of the database before the ECO was not checked.

What passed
-----------

The whole run passed setup, hold and pulse width in both modes at every
corner, clocks (port skew 32.3 ps, clock slew 52.2 ps), the other
electrical items, sdc, constrained, exceptions, crossings, equivalence,
gate simulation, bench, coverage, mutants, IR (1.016% VDD and 0.879% VSS
at the top, and with the tile's 0.314% and 0.287% ``make ir-total`` reads
1.330% and 1.166% against 2%), power (134.26 mW with the 16 tiles), the
die-area goal (110,266 um2) and levels (the tile's PASS).

The project's checks on this database:

- ``make array-scan-shift``: SCAN PASS through all 21 chains (37,830
  flops).
- ``make flat-timing``: FLAT PASS at SS (setup +10.5 ps), FLAT FAIL at FF
  (hold -5.9 ps, above).
- ``make array-skew``: ARRAY SKEW PASS, 86.5 ps at SS and 64.6 ps at FF.
- ``make ir-total`` and ``make final-targets`` (both levels): pass, with
  the top's SLVT share at 2.0%.

What is open, and the next step for each
----------------------------------------

- The cause of the ECO's routing damage was found after the run (last
  section), and the stage now writes its database before extracting. Its
  remaining six corner spacings, and the whole sign-off of its database,
  are open.
- The last slew pin needs a second ECO round that works, or a stronger
  driver for the net, once the holding is sound.
- Flat hold at FF on the issue register's inputs needs the branches
  balanced at both corners, or the same stage cells on every branch.
- ``signoff run --record`` and ``--release`` at the top wait until its
  whole run passes.

Cause found after the run
-------------------------

The held net ``access`` was dumped at each step of the stage in a build of
its own. Its wiring was identical before and after the detailed route and
changed only at the extraction that follows, where OpenRCX orders every
net's wiring again. The stage wrote its database after that extraction
and after the threshold swaps made on it. The stage now writes its
database before extracting (commit 7a3ed9d), and drops the threshold
swaps that needed the extraction. Run again in that build from
``array-route-5``'s routed database, its database keeps ``access``
identical to the flow's, and ``signoff run --only routing`` on it finds 6
items where the run above found 15,914::

    fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: exponent/net5678 and exponent/net5743 at 55.130 162.405 um, net6935 and tracking/_117_ at 27.328 154.539 um
    fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: column_shift[2] and net6903 at 27.207 158.964 um, entry_copy_leaf_1_delay_1_clock and net10891 at 105.471 160.171 um, exponent/_0390_ and net10186 at 18.855 161.022 um and 1 more

Neither DRC, LVS nor the rest of sign-off was run on that database, and
the top was not signed off with it.
