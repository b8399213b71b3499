tile-route-6: the tile with tile-route-5's fixes, through global routing
========================================================================

The tile was built again in a second working build (a worktree of the
head, at eight threads) with the two fixes that tile-route-5's reports
called for: the multipliers that never negate take ``CAN_NEGATE = 0``, and
the cells on the port paths stay held through the recovery and the repair
to the 30 ps floor. The flow inputs equal those of commit 8f9bd4d.

At the tree, the recovery resized 2,927 cells and left the worst internal
path at +6.8 ps (``m1_real_imag_sum[8]``), and the repair to the floor
needed 22 threshold swaps, against 607 resized cells in tile-route-5. The
feedthroughs stayed at release 1.1's BUFx4 with +13.6 ps, below the floor
but untouched. Global routing had no overflow, found no setup violation and
no hold violation, so it added no hold buffer (tile-route-5: 174 endpoints
under the 15 ps margin).

The cell area fell back into the band:

=====================  ============  ============
Cells, um2             tile-route-5  tile-route-6
=====================  ============  ============
flops and gates        843.2         843.1
logic                  1,582.0       1,560.3
clock tree             51.0          50.9
hold buffers           60.8          52.4
other buffers          78.6          75.4
spares                 12.4          12.4
taps                   21.4          21.4
total                  2,649.3       2,615.9
utilization            58.04%        57.31%
=====================  ============  ============

The figures are at global routing, from the databases, with the spares
counted as ``scripts/check_floorplan.tcl`` counts them. Detailed routing
was still running when this record was written, so the tile's sign-off
(slack, slew, power) on this database is open.
