Column copies of the R entry register: a trial to global route
===============================================================

Run ``array-copy-trial`` built the top from synthesis to global route in a
build of its own, at six threads, on the views of ``tile-route-3``, to judge
the fixes for ``array-route-4``'s misses before the top's next full run. It
went through five attempts at the placement and the clock tree, each from
the stage that changed. No detailed route, GDS or sign-off was made from it.

What it tried
-------------

From the causes read in ``array-route-4``, the trial tried these fixes:

- for stage R (-106.2 ps at SS, 682 ps from one entry register in the
  control column to tile (3, 3)), a copy of the register's tile fields for
  each column (``rtl/cbfp_exponent.sv``), 48 flops in all
- for port skew on result column 0's saturation flags (22 ps early at the
  tree, 55 ps routed), a clock of their own for registers more than 12 ps
  either side of their branch's mean, rather than only those 25 ps late
- for slew at the tiles' inputs, repair to 20% under every limit
  (``SLEW_MARGIN``)
- the flow's own setup margin, after the fourth attempt ended at +0.2 ps

Attempts
--------

========  ==============================================  =========================================================
Attempt   Change                                          Result
========  ==============================================  =========================================================
1         copies placed freely, far registers on a leaf   copies from x = 6 to 191 um and y = 1.4 to 147 um, from
          on the gate's own net                           the control column to the south strip; result column
                                                          0's gate drove two long wires and its other 103
                                                          registers came at 586.6 ps against 448.3 ps (stopped)
2         copies fixed beside their columns before        copies in the channels at y = 158.5 to 162.0 um; on the
          global placement, far leaves fed by a buffer    free tree they spread it from 430.9 to 495.2 ps, and two
          at the gate                                     of tracking's registers came at 514.2 ps, 66 ps after
                                                          their branch (stopped)
3         copies on leaves of their own off the tile      top's flops 450.9 to 496.7 ps (X1's at 494.7 to 496.7 by
          tree's column buffers; far registers behind a   design), copies 471.4 to 472.1 ps, tiles 464.2 to
          copy of their gate                              464.9 ps, target 469.7 ps; 13 far registers behind
                                                          three copies of gates
4         as 3, to global route                           setup +0.23 ps (``count_issue`` to tile (3, 3)
                                                          ``ctl_valid``), hold met, no overflow; repair there
                                                          started at -107.7 ps on X2 into column 3's copy
5         as 4, repair after the tree and at global       setup +20.05 ps, hold +15.1 ps on the estimate, no
          route to a 20 ps setup margin                   overflow, 15,290 cells, 221,031 um of wire
========  ==============================================  =========================================================

At global route the flow flags 21 pins over their slew limit in attempts 4
and 5, all of them ``north_res`` pins of the north row, whose inputs are
tied low. The ties are not buffered. ``array-route-4`` flagged the same
pins at global route, and its sign-off counted none of them. Every tile
input that ``array-route-4``'s sign-off found over 120 ps (``ctl_``
pins) is under the limit here on the global-route estimate.

For comparison, ``array-route-4`` ended global route at -138.89 ps on the
tiles' ``scan_en`` pins, which sign-off does not time, with 23 setup
misses and 14,990 cells.

Decisions
---------

Attempt 5 goes into the top's flow as it is: the copies in the RTL, fixed
beside their columns ahead of global placement
(``flow/cbfp_array/global_place.tcl``, released for legalization by
``flow/cbfp_array/detail_place.tcl``), their leaves and the gate copies in
``flow/cbfp_array/clock_tree.tcl``, ``SLEW_MARGIN = 20`` and
``SETUP_SLACK_MARGIN = 20``. The long wire of stage R now sits on X2's
side, where repair at global route closes it.

This trial did not judge detailed routing, extraction or sign-off of any
of this, nor the tile's next build (``set_input_transition -min``), which
the top's next run takes.
