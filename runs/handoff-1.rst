Hand-off views from tile-route-3 and array-route-4
==================================================

Run ``handoff-1`` made the hand-off views with ``make handoff
HANDOFF_BUILD=`` from the routed databases of ``tile-route-3`` and
``array-route-4`` in the working build. Neither level is signed off, so
these views come from the best routed databases and are not a release.
The read-back ended::

    HANDOFF READBACK FAIL: 3 of 52 checks failed

Every file is present and each view reads back. OpenROAD reads the LEF
and Liberty of both levels without a warning, and the pins of the LEF, both
Liberty views and the netlist agree (717 and 1,692 signal pins). KLayout
finds each GDS's top cell with the LEF's size (71.442 x 68.04 and 347.274 x
317.52 um) and its metals. The pin-order files follow the LEF, and the
chain descriptions hold 4 chains of 2,222 flops and 21 chains of 37,794.

The tile's SS view reproduces its port timing in the netlist with SPEF to
0.00 ps at ``ctl_shift`` and ``south_a`` slot 0, where the checks now carry
OCV, and to within 3.5 ps on the feedthroughs and outputs. Its earliest
output arrivals are kept out of the judgement, since the view keeps only
the latest path (``south_res`` slot 0 reads 220 to 259 ps late in the
view). Each of the tile's eight OpenSTA figures equals the routed
database's.

The three failures are the array's:

=======================  ===================  ===================
OpenSTA, worst slack     hand-off views       routed database
=======================  ===================  ===================
func SS hold             +21.41 ps            +20.32 ps
func FF setup            +269.88 ps           +270.62 ps
func FF hold             +0.10 ps             +1.02 ps
=======================  ===================  ===================

The routed database's session drops the parasitics of the nets whose names
``write_spef`` leaves with an unescaped slash (clones of the result
columns' gates, such as ``clone_1_result/g_column[1].data_gate/gate``),
while the hand-off SPEF escapes them and the netlist session reads them in
full. The check asks for equal figures, so it fails until both sessions
read the same parasitics. The hand-off's own sessions load both corners
and report shift-mode hold at FF as -2.21 ps, where sign-off, one corner a
session, passes it.
