Trial route of the tile with the stock clock tree
=================================================

Run ``tile-trial-route``: a copy of the placed tile (``tile-place-1``)
taken through the flow's stock clock tree, global and detailed routing,
four threads, to learn the route's cost and what the tree does to timing
before the real run.

After the tree the tile missed setup by 162 ps at SS (TNS -4,631 ps),
where placement had met it with +50 ps::

    cts final report_wns
    wns max -161.64

The worst path starts at ``s_stored_imag[3]``, behind the clock gate of
stage S, and ends at ``south_res[16]``. The stock tree clocked that register
at 242 ps, through the gate and two more buffer levels, while the ungated
flops sat near 100 to 130 ps. The port budgets count from the mean arrival,
so a late launch on an output path (and a late capture on an input path,
``south_a[29]`` to ``t1_a_imag[13]`` at -248 ps) loses the difference. The
fix for the real run is to balance the gated branches against the free
ones, not to move the budgets.

Global routing had no overflow and used 27% of the resources (M2 45%,
M5 31%). Detailed routing started with 4,912 violations, was clean after
the fourth guides iteration, and took 78 minutes (4 h 37 min of CPU). The
detailed route is therefore most of the tile's run time, and every change
that reroutes the tile costs over an hour.
