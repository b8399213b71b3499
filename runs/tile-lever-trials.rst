tile-lever-trials: each power lever judged at the tile's clock tree
===================================================================

Before the routed run, each lever for release 1.2 was tried on the tile up
to its clock tree and judged there with the workload's activity. The
baseline is release 1.1's own tile at the same stage. The tile's RTL with
the first version of the rotation path (release 1.1's function,
``rtl/cbfp_tile.sv`` at commit 1ceea65) was synthesized, placed and given
its tree with the flow's settings at the time, at four threads. Tree and sizing variants then ran
from the same scan database as flow variants (``lever-trial-1``).

Power at the tree needs the activity of the netlist that is measured, since
a new synthesis renumbers the unnamed gates. Sign-off's power check was
run on the tree's database from a scratch configuration (the tile's, with
``files.odb`` on ``4_cts.odb``). Its gate-level run of the workload wrote
``activity/activity.tcl``, and the check then stopped, as it must on an
unrouted database, with "extraction found no routed net".
``scripts/estimate_power.tcl`` (``make tile-power``) read that activity
into OpenSTA with the typical libraries and placement parasitics. On
release 1.1's tree database and its own activity it gave 7.763 mW against
sign-off's 7.782 mW on the routed tile (clock 1.507 against 1.493). With
the registers' activity alone OpenSTA's propagation read 17.3 mW, so the
gate-level activity is needed.

Slew, flop arrivals, slack and utilization come from OpenROAD sessions at
SS on the same databases, with placement parasitics.

====================================  =========  ========  ==========  ===========  ============  ======
Tile at the clock tree                Power mW   Clock mW  Flops over  Clock slew   Setup, hold   Util.
====================================  =========  ========  ==========  ===========  ============  ======
release 1.1                           7.763      1.507     35.4 ps     47.9 ps      +13.7, +14.1  57.19%
rotation path, release 1.1's tree     6.149      1.362     24.7 ps     49.6 ps      +13.7 ps      58.52%
the same, BUFx4/x6f, BUFx10 roots     5.787      0.993     31.6 ps     41.0 ps      +13.7 ps      57.77%
the same, no dummy loads              5.674      0.884     38.7 ps     41.8 ps      +13.6, +15.0  57.36%
the same, with power recovery         5.512      0.880     38.7 ps     41.8 ps      +30.0, +15.2  56.96%
====================================  =========  ========  ==========  ===========  ============  ======

The rotation path is the largest lever (-1.61 mW, -20.8%). Sequential power
fell from 1.782 to 1.561 mW and combinational from 4.474 to 3.226 mW,
because the multipliers, their 264 M1 flops and the product sums now change
only on the 330 or so multiply-adds. It adds 68 flops and about 56 um2
after synthesis (2,268.8 to 2,325.1 um2), 1.3 points of utilization at the
tree.

The smaller tree took another 0.37 mW, and leaving out the dummy loads
0.11 mW and 0.41 points of area. The flops then spread over 38.7 ps, 3.3 ps
more than in release 1.1's tile, against the 100 ps over both levels in
which release 1.1 used 86.5. With BUFx4 and BUFx6f alone (no BUFx10 root)
the branch inputs reached 77.6 ps of slew at SS, over the 60 ps limit, and
BUFx16f roots left 50 ps at the roots' inputs and saved only 0.14 mW on
release 1.1's tile.

Power recovery after the tree moved 3,582 cells, all flops among them, to
RVT or a smaller size, and freed 0.40 points. It ignores its setup margin
and left an internal path at +6.9 ps, so a setup repair with a 30 ps margin
followed. That took every path, the feedthroughs included, to +30 ps
(151 cells upsized, 453 moved back in threshold) and kept 0.16 mW of the
gain. SLVT rose to 1.9% of cells. The recovery has no way to take
high-activity nets first.

The array saw what the recovery had cost. A first run of the flow with the
four levers took the tile to its tree at eight threads (``lever-trial-2``),
and a trial of the
top, placed on that tile's placement views and given its tree on its tree
views at four threads, ended its post-tree repair at -82.2 ps and global
routing at -127.4 ps, with 127 endpoints below zero, all at tile pins:
``scan_en`` of tiles (3, 0) and (3, 3), then ``ctl_code`` of tile (3, 3).
The tile's views showed why. Setup at the pins rose from 182.7 to 301.3 ps
on ``ctl_code`` and from 319.5 to 381.3 ps on ``scan_en`` against release
1.1's routed tile, while clock-to-output rose by 17 to 44 ps. On the trial's
own databases above (no dummy loads, before and after the recovery), timed
with the tile's budgets (300 ps in for ``ctl_*``), the recovery took the
slack from the control inputs as follows:

==============  =================  ===============
Input           Before recovery    After recovery
==============  =================  ===============
``ctl_code``    +230.7 ps          +111.9 ps
``ctl_shift``   +269.9 ps          +46.4 ps
``scan_en``     +97.9 ps           +32.1 ps
``rst_n``       +450.5 ps          +246.6 ps
==============  =================  ===============

The tile's budgets are estimates from the floorplan, and the array's
tightest paths (the issue code into stage T1 of tile (3, 3), +5.0 ps in
release 1.1) were closed against the tile's timing, not against the
budgets. The recovery now leaves the gates and buffers on paths from the
inputs, and every cell on paths to the outputs, as repair sized them
(1,234 cells on the trial's database, 50 of them registers), and works on
the tile's own paths. A first try held the registers behind the inputs
too, 3,507 cells with 2,323 registers, since ``scan_en`` reaches every
flop, and would have kept every flop at LVT. The
gain at the tree is therefore smaller than the 0.16 mW above, and the
routed run gives it. That run and the trial top were stopped, and the tile
was built again.

The tile was then built again with the recovery restricted
(``lever-trial-3``), and its views from the tree showed the control pins
back near release 1.1's
(``ctl_shift`` 163.0 ps of setup against 233.7, ``scan_en`` 302.5 against
319.5), except ``ctl_code``: bit 0 rose from 61.4 to 202.8 ps and bit 2
from 165.8 to 204.9. The rotation path as tried swapped A's components at
T1 under a clock gate of its own, so ``ctl_code[0]`` drove 32 selects and
``ctl_code[2]`` one more gate enable. With the issue code at +5.0 ps into
tile (3, 3) in release 1.1, the array would have missed. The swap moved to
M1 behind a registered select, and the rotation path's T1 register now
loads with every update under the update gate. That run was stopped as
well.

The next build, ``tile-route-5`` (the rotation path as it now stands, the
smaller tree and the restricted recovery, at eight threads), read 5.644 mW at its tree with
its own gate-level activity (sequential 1.481, combinational 3.291, clock
0.872 mW), 27.3% below release 1.1's tile at the same stage, and its views
put every control pin's setup within 4 ps of release 1.1's or below it
(``ctl_code`` 169.4 ps against 182.7, ``ctl_shift`` 179.2 against 233.7,
``scan_en`` 287.5 against 319.5). That build went on to routing.

All four went into the flow: ``rtl/cbfp_tile.sv``, the tree settings in
``flow/cbfp_tile/backend.mk`` and the recovery in
``flow/cbfp_tile/clock.tcl``. With the spares' 0.27 points the tile is
expected near 57.3% once routed. None of these figures is sign-off's. The
routed tile's are in its own run record.
