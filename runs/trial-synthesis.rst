Trial synthesis and the accumulator count
=========================================

The size driver of the tile is its accumulator count, planned at 8 and
accepted from 6 to 16. We synthesized the tile at three counts with Yosys
(flat, RVT cells at SS, ABC's default mapping) to see where it lands.

============  ======  ==========  ==============
Accumulators  Cells   Flip-flops  Area (um2)
============  ======  ==========  ==============
6             8,570   1,347       1,317
8             8,884   1,517       1,393
16            9,955   2,202       1,695
============  ======  ==========  ==============

The plan expected about 22,000 cells per tile. Even 16 accumulators give
less than half of that, because the four multipliers share one carry-save
tree each and the alignment shifters are single 40-bit shifters. We set
``ACCUMULATORS = 16``, the count nearest the plan, and added no logic to
reach the planned size.

The flow's synthesis at 16 accumulators (hierarchical, ``-noabc`` mapping
with an empty adder map, LVT and RVT) gave 16,194 cells and 2,269 um2, of
which 29% is sequential. The top's own logic synthesized to about 4,600
cells against the planned 14,000, most of them the 2,114 flops of the port
and result registers.

The tile outline follows from this area at 57% utilization and 1.05:1, so
it shrinks from the planned 70 x 67 um to 69.1 x 64.8 um (placed run
``tile-place-1``).
