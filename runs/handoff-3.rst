handoff-3: views of tile-route-4 and array-eco-6
================================================

``make handoff HANDOFF_BUILD=`` (commit f7e1571) wrote the views of both
levels from the databases in the working build. The tile's came from
``tile-route-4`` (signed off) and the top's from ``array-eco-6``, the ECO
stage that holds untouched wiring as obstructions, run on
``array-route-5``'s routed database. The read-back of each view ended::

    HANDOFF READBACK FAIL: 2 of 52 checks failed

Every file is present, and the LEF and Liberty of both levels read in
OpenROAD without warnings or errors. The GDS of each level has one top cell
whose box equals the LEF's size, and the pin order and the scan chains
(4 chains of 2,222 flops in the tile, 21 of 37,830 in the top) match the
netlists. Each of the sixteen OpenSTA figures from the netlist, SPEF and
SDC equals the routed database's:

==========  =====  ======  =============  =============
Level       Mode   Corner  Setup (ps)     Hold (ps)
==========  =====  ======  =============  =============
cbfp_tile   func   SS      +10.70         +29.91
cbfp_tile   func   FF      +39.73         +10.46
cbfp_tile   shift  SS      +880.69        +29.91
cbfp_tile   shift  FF      +909.73        +15.53
cbfp_array  func   SS      +5.01          +31.65
cbfp_array  func   FF      +219.13        +5.38
cbfp_array  shift  SS      +445.16        +32.34
cbfp_array  shift  FF      +470.72        +4.90
==========  =====  ======  =============  =============

(The tile's setup here is OpenSTA's on the flow's SPEF; sign-off's own
extraction gives +18.7 ps.)

The two failures are those of ``handoff-2``, unchanged. The tile's SS view
lets a feedthrough input (``north_res``, ``south_a`` slots 1 to 3) arrive
about 20 ps earlier than the netlist allows, because the view keeps only
the latest path through each feedthrough. The earliest arrival allowed is
-50.70 and -52.96 ps in the view, and -29.91 and -32.28 ps in the netlist.
Hold across the tiles is judged by flat timing, which passes it. Every
latest arrival, and the earliest of ``ctl_shift`` and ``south_a`` slot 0,
agree within 3.3 ps.
