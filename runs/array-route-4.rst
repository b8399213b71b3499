array-route-4: the top on the new tile, with its tree balanced by branch
========================================================================

Run ``array-route-4`` took the top in the working build from synthesis to
GDS on the views of ``tile-route-3``, at eight threads, with the flow of
commit f93a3de and the sign-off driver file of 59be08b. The tiles stand at
71.442 x 68.040 um on a pitch of 81.216 x 77.760 um, and the die is
347.274 x 317.520 um (110,266 um2 against the goal of 114,000). The clock
tree is balanced by branch (``runs/array-clock-trial.rst``), the tile views
carry OCV in their checks and a 120 ps limit on every input, and timing
repair keeps its buffers. Detailed routing took 57 minutes and ended clean
after its second pass. The whole ``signoff run`` then gave SIGNOFF FAIL,
with the misses below, and the project's own checks ran on its results.

Branch balance at the tree
--------------------------

The balance took 162 stages to a target of 461.9 ps at SS (flow estimate).
The free registers stood at 196.9 ps before it and 455.5 ps after, the
tiles' registers at 448.3 and 464.0 ps, the R entry register at 422.7 to
423.4 ps and the X1 gate at 490.2 to 496.8 ps. No register stood more than
25 ps from its branch, so no far leaf was made.

Results
-------

=====================================  ==================  ==================
Figure                                 array-route-3       array-route-4
=====================================  ==================  ==================
setup, func SS (views)                 -14.4 ps, X1        -106.2 ps, R, 27 ends
hold, SS and FF (views)                -20.7 ps SS         met
slew at SS                             33 pins, 502 ps     35 pins, 372.5 ps
tile inputs over 120 ps, SS            (no limit)          about 30, 167.5 ps
port skew                              49.0 ps             54.3 ps, one register
flat setup at SS, top to tile (R)      -72.2 ps            -86.9 ps
flat setup at SS, tile to top (X1)     -24.6 ps            +64.4 ps
flat hold at FF                        +4.2 ps             +0.1 ps
skew over all flops, SS / FF           105.7 / 75.3 ps     108.4 / 80.7 ps
=====================================  ==================  ==================

The figures of ``array-route-3`` are on its sign-off parasitics except the
flat ones, which are on the flow's. Both runs' skew comes from ``make
array-skew`` on sign-off's extraction. The sign-off lines::

    fail setup/func/SS: -0.10622 ns (at least 0), exponent/entry_shift[0]$_DFFE_PP_/QN to g_column[3].g_row[3].tile/ctl_shift[0]; 27 of 6045 endpoints miss, by 0.8409 ns in all
    fail port_skew/func/SS/clk: 0.054267 ns (at most 0.05085), result/g_column[0].column_saturated[4]$_DFF_P_/CLK at 0.3776, mean 0.4318; 1 of 1562 port registers over
    fail slew/func/SS: 35 pins over; worst exponent/_2478_/A 0.3725 ns (at most 0.32), exponent/_2447_/A 0.3725 ns (at most 0.32)
    fail slew/func/TT: 25 pins over; worst g_column[0].g_row[3].tile/ctl_code[0] 0.1582 ns (at most 0.12), g_column[0].g_row[3].tile/ctl_acc[0] 0.1536 ns (at most 0.12)

The shift simulation of the routed netlists passed through all 21 chains
(37,794 flops, ``make array-scan-shift``, SCAN PASS), with the chain
description regenerated from the tile's new chains, and ``make
final-targets`` passed at both levels.

Stage X1 and hold are closed. X1 gained its 30 ps of late clock and now
has 64.4 ps in flat timing, and the scan input that missed hold at SS in
``array-route-3`` now lands on a register of a balanced branch.

Stage R
-------

The entry register is clocked 40 ps early as planned (450.3 ps against the
far tile's clock pin at 197.9 ps plus its insertion). Even so, the top
takes 682 ps from its clock to the far tile's ``ctl_shift[0]``, against a
budget of 300 ps, through three long nets of 77, 83 and 122 ps of wire
delay between repair buffers. The corrected view then asks 163 ps of setup at
that pin, where the old view, without OCV in its checks, asked about 26 ps
less. So stage R was never as close as the old views said. Flat timing
reads -86.9 ps there, 19 ps kinder than the view, because the view takes
its check as one number at the 120 ps limit and with OCV over the tile's
whole clock path, where flat timing removes the common path. At X1 the
view reads +79.4 ps on the flow's extraction and flat timing +64.4 ps on
sign-off's, so views and flat timing do not yet agree within a few
picoseconds.

The fix is the register copy that the plan allowed: one copy of the entry
register's ``shift`` field for each column, placed in the column's channel,
so that no net crosses more than one column and a half. Layer assignment
for the long control nets (M6 and M7 rather than M2 to M4) would cut the
wire delay too.

Skew and port skew
------------------

Skew over all flops is 108.4 ps at SS. The latest flops are X1's, at
485.3 ps by design, and the earliest are the saturation flags of result
column 0, at 376.9 ps, which also break port skew by 3.4 ps. At the tree
the flow's estimate put them 22 ps before their branch, within the 25 ps
that gives a register a leaf of its own, and routing made it 55 ps. The
branch balance must judge such registers on the routed clock nets, or
take them off their gate's shared leaf before the tree is built.

Slew
----

Buffer removal is off, and the worst slew on the top's own nets fell from
502 to 372.5 ps, on two inputs of the exponent file's read logic. The new
limit at the tiles' inputs is missed at SS on about 30 pins, by up to
47.5 ps (``ctl_code[0]`` of tile (0, 3) at 167.5 ps), and at TT and FF on
25 and 20 pins. Repair at global route left 21 misses on its own estimate,
and extraction added the rest. The top's repair needs a slew margin
(``SLEW_MARGIN``) so that the extracted layout still meets the limit.

Other checks
------------

DRC ran clean (0 violations, 227,279 markers in the rules that stock
blocks break), LVS is clean, and the die-area goal passes at 110,266 um2.
The top's IR drop is 1.01% on VDD, and with the tile's share ``make
ir-total`` gives 1.32% on VDD and 1.16% on VSS against 2%. Power is
132.7 mW with the 16 tiles, clock slew 44.7 ps at TT. The ``levels`` check
fails because the tile's own run failed, and the record is open.

Not run
-------

The routed-database ECO stage was not run on this database.
