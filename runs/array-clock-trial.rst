Top clock tree balanced by branch: a trial to global route
==========================================================

Run ``array-clock-trial`` took the top's placed and stitched database of
``array-route-3`` (old tile, views of ``tile-route-2``) through the clock
tree and global route with the new tree script, in builds of their own. It
judged the tree, the tile-input limit and the timing repair. It was not
signed off, and its figures are the flow's own estimates at SS.

Cause
-----

On sign-off's parasitics, ``array-route-3`` spread the top's flops from
365.8 to 471.5 ps at SS and the tiles' from 389.7 to 452.2 ps, 105.7 ps in
all (``make array-skew``, 75.3 ps at FF). With the builder's delay chains
taken out, its branches stood at:

=================================================  ==========  =================
Branch at the clock tree, chains removed           Registers   Mean arrival
=================================================  ==========  =================
free registers                                     121         198.0 ps
tracking, exponent file and counter gates          9 to 42     347.7 to 377.1 ps
sequencer columns 0 and 1                          256 each    401.6, 414.6 ps
result and sequencer columns 2 and 3, result 0, 1  128 to 256  462.9 to 478.9 ps
tiles (clock pin plus the view's mean insertion)   16          438.6 ps
=================================================  ==========  =================

So the builder's balancing had to lift the free registers by some 280 ps
and the small gates by about 130 ps, with chains of BUFx12f of about 16 ps
each ahead of them, and it lifted them unevenly. Three of the result
column's saturation flags, which sit in the control column, hung on a leaf
of the strip 70 um away and came in up to 70 ps after their branch.

Fix
---

``flow/cbfp_array/clock_tree.tcl`` now removes the builder's delay buffers
and balances every branch to one target, the later of the tiles' mean and
the latest gated branch. Each round adds one stage ahead of each early
branch, an HB4xp67 (about 90 ps at SS) where it is more than 100 ps early
and a BUFx12f (about 20 ps) otherwise. Registers more than 25 ps after
their branch get a leaf of their own beside them. The R entry register's
flops get their own leaf, 40 ps early, and the X1 gate is set 30 ps late.

=================================================  =========  ===============
Branch after balancing (CTS stage, SS estimate)    Registers  Arrival
=================================================  =========  ===============
R entry register                                   18         453.2 to 453.8 ps
result column 1 (its far flags on their own leaf)  132 + 4    477.8 to 515.2 ps
other gated branches                               5 to 256   479.2 to 504.9 ps
free registers                                     103        492.2 to 501.8 ps
tiles (clock pins plus mean insertion)             16         485.2 to 486.0 ps
X1 gate                                            42         510.6 to 519.0 ps
=================================================  =========  ===============

The target was 492.9 ps and the balance took 215 stages. Over the top's
flops and the tiles' registers (485.6 ps plus -20.7 to +20.8 ps of the
view's insertion range) the spread is 65.8 ps, against 105.9 ps by the
same estimate in ``array-route-3``.

Global route
------------

=============================  ================  =================
Global route, SS               array-route-3     array-clock-trial
=============================  ================  =================
worst setup slack              -24.6 ps          +0.2 ps
worst hold slack               +10.0 ps          +10.1 ps
slew violations                56                250
cells                          22,474            23,291
=============================  ================  =================

The trial at global route had the tree without the far-register leaf, which
was added after it and judged at the clock tree only. Its 250 slew misses
were 288 ``north_res`` pins of the north row at up to 307 ps by a
placement estimate, tied twelve to a tie cell against the tiles' 120 ps
limit, and a handful of ``ctl_`` pins at 120 to 124 ps. The ties now serve
three pins each.

Two limits failed on the way. A limit of 150 ps on every net of the top,
and then the tiles' first input limit of 60 ps, made repair at global route
buffer about 1,000 nets. Each run stopped with DPL-0036 on a repair
buffer placed over a tile's middle, beyond the legalizer's reach of 100
rows. The top keeps the cells' own 320 ps on its nets, and the tiles now
close their inputs at 120 ps.
