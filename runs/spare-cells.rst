spare-cells: spare groups at both levels
========================================

Release 1.2 places spare cells for a later metal-only ECO. The groups are
made after global placement by ``flow/lib/spares.tcl``, from the tile's
``flow/cbfp_tile/detail_place.tcl`` and the top's
``flow/cbfp_array/detail_place.tcl``, and detailed placement legalizes them
with the rest. Inputs are tied to the group's TIELO, outputs are open, and
every cell but the flop is dont_touch. A dont_touch flop stops the tree
builder (ODB-0370), and the tied flop passed the tree step at both levels.

The figures below come from the trial builds that tested the scripts: the
tile and the top of release 1.1's RTL, placed and given their trees with
the spares in (``make tile-cts``, ``make array-clock``). The tile's groups
stand on a grid from its core, so release 1.2's tile has them at the same
places. The top's groups follow its register counts and may move by a few
microns with release 1.2's placement.

Groups
------

================  ======  =======================================================  ========
Level             Groups  Cells, all RVT                                           Area
================  ======  =======================================================  ========
tile, kind A      6       TIELOx1, INVx1, BUFx2, NAND2x1, AO21x1, BUFx16f, SDFHx1  1.021 um2
tile, kind B      6       TIELOx1, INVx4, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2,   1.050 um2
                          AO21x1, AOI22x1, OAI22x1, AO32x1
top               41      TIELOx1, TIEHIx1, INVx1, INVx4, BUFx2, BUFx16f,          2.129 um2
                          NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, AOI22x1,
                          OAI22x1, AO32x1, NAND3x1, AND2x4, SDFHx1
================  ======  =======================================================  ========

A tile group with every cell would take 1.71 um2, and 12 of them 0.45
points of the tile's band, so the two kinds alternate like a chessboard and
each group has the other kind beside it. The tile then has 6 spare flops
and 6 strong buffers. The spares take 12.42 um2 of the tile, 0.27 points of
its 4,564.3 um2 core, and 87.28 um2 of the top. BUFx16f is the strong
buffer because its output reaches 60 ps of transition at SS near 53 fF, which
covers 60 loads of 0.6 fF and about 100 um of wire. BUFx12 reaches 60 ps at
40 fF.

Places
------

The tile's groups stand on a 4 by 3 grid at x 9.7, 27.1, 44.4 and 61.7 um
and y 12.1, 34.0 and 56.0 um, each within about 4 x 1 um of its target
after legalization. ``runs/cbfp_tile_spares.png`` shows them in magenta in
release 1.2's routed tile (``tile-route-5``). The two groups at x 61.7 um,
y 34.0 and 56.0 um fall in the tile's empty upper east area, a few microns
from the nearest logic.

The top has 18 groups in the control column (x about 11 to 20 um), at y 13,
37, 62, 86, 110, 134, 149, 156, 162, 168, 175, 183, 191, 207, 232, 255, 280
and 304 um. Seven of them sit in the band from 149 to 191 um, where the
bus registers, the counters and the sequencer are. The south strip (y 7.3
to 9.2 um) has 23 groups, 12 to 18 um apart from x 37 to 340 um.

The counters' flops lie at x 2.3 to 18.1 um and y 170.6 to 190.9 um, with
groups g09 to g12 in or beside them. The counter clear ECO added 11 gates:
an AO32x1, two AO21x1, a NAND2x1, a NAND3x1, an INVx1, two AND2x4, two
AND2x2 and an OR2x2. Four groups carry four of each of those cells, so
those four groups alone could have carried the whole ECO.

Checks that pass over the spares
--------------------------------

The scan stitcher, the scan shift simulation, ``scripts/check_floorplan.tcl``,
``scripts/check_flow.tcl`` and both skew scripts skip the ``spare_`` prefix,
with the reason beside each skip. Each was run once on a database or
netlist with a functional flop left unchained or unclocked, and failed:

================================  ==============================================================
Script                            Line on the bad input
================================  ==============================================================
``flow/lib/scan.tcl`` (stitcher)  ``1 registers in no scan chain: extra_flop``
``scripts/check_floorplan.tcl``   ``FAIL: 1 scan flops with SE off scan_en``
``scripts/check_flow.tcl``        ``FAIL: check_setup -no_clock on the placed database: ...``
``scripts/scan_shift.sh``         ``SCAN FAIL: ... has 2223 scan flops, ... lists 2222``
``scripts/clock_skew.tcl``        ``SKEW FAIL at SS: 16 flops without a clock, ...``
``scripts/array_skew.tcl``        ``1 registers on no clock: ...``, ``ARRAY SKEW FAIL``
================================  ==============================================================

``scripts/check_floorplan.tcl`` also fails a level with no spare cell, as
on release 1.1's placed tile (``FAIL: 0 spare cells of 0.00 um2``). The
chain description writers read only the chain files, which hold no spare.

Open: the top's ECO stage sets dont_touch on every net and clears it after,
which takes it off the spares' tie nets (the cells keep theirs).
