Integration notes
=================

``cbfp_array`` is one hard block in each core, placed beside the vector
register file. Its south edge faces the register file's read ports A and B
and its write slot, and the core's issue logic, the clocks and resets, the
AHB-Lite configuration bus and scan enter on its west edge. Inside, the hard
tile ``cbfp_tile`` is placed 16 times in a 4x4 array, with the block's
control in a column west of the tiles and its port registers in a strip
south of them. What each port and register does is in the interface
document.

Outline
-------

Both outlines are fixed. The specification's Floorplan section derives them.

======================  ===========================================
Figure                  Value
======================  ===========================================
block outline           347.274 x 317.520 um
tile outline            71.442 x 68.040 um
tile pitch              81.216 x 77.760 um
channels                9.774 um between columns, 9.72 um between rows
tile orientation        R0
======================  ===========================================

Lane ``4c + r`` is the tile in column ``c`` and row ``r``, counted from the
south-west corner. The block routes its signals on M1 to M7, and M8 and M9
carry only its supply mesh.

Pins
----

Every signal pin is on the south edge (M5) or the west edge (M4). The
north and east edges have none. ``cbfp_array.pins`` gives the pin order,
one line per pin with its edge, group, position and name. Positions count
from the west end of the south edge and from the south end of the west
edge, and the LEF gives each pin's exact place.

=====  ===================  ==========  =====================================================
Edge   Group                Pins        Contents, in order
=====  ===================  ==========  =====================================================
south  fields               20          ``op_code``, ``op_acc``, ``op_a_exp``, ``op_b_exp``,
                                        ``res_valid``, ``res_exp``
south  column0 to column3   384 each    lanes ``4c`` to ``4c+3``, and in each lane, for bits
                                        0 to 31, ``op_a_data``, ``op_b_data``, ``res_data``
west   issue                3           ``op_valid``, ``op_ready``, ``core_stall``
west   clock                2           ``rst_n``, ``clk``
west   fabric               88          ``hclk``, ``hresetn``, the AHB-Lite inputs, ``hrdata``,
                                        ``hreadyout``, ``hresp``
west   scan                 43          ``scan_en``, ``scan_in[0]`` to ``scan_in[20]``,
                                        ``scan_out[0]`` to ``scan_out[20]``
=====  ===================  ==========  =====================================================

The south edge follows the register file's order, lane-major with operand
A, operand B and result for each bit of a 32-bit slot. Each column's pins
sit straight under the south pins of its row-0 tile at the same pitch of
0.144 um, so the operand and result nets run straight up on M5. The fields
start 2.172 um from the west end of the south edge, at a pitch of
0.432 um. On the west
edge the pins stand 0.48 um apart, with the issue group near the south end,
the clock and reset at mid-height, and the fabric port and scan above them.

Clocks
------

==========  =====  ==========  =========================
Clock       Mode   Frequency   Period in the constraints
==========  =====  ==========  =========================
``clk``     func   983.04 MHz  1017 ps
``hclk``    func   500 MHz     2000 ps
both        shift  200 MHz     5000 ps
==========  =====  ==========  =========================

``clk`` and ``hclk`` are asynchronous to each other. Every crossing between
them is synchronized inside the block, so the core needs no phase relation
between the two. Setup is constrained with 30 ps of uncertainty and hold
with 8 ps, and every cell and net is derated by 5% both ways.

The Liberty views are written with the clock propagated, so their arcs
include the insertion delay from each clock pin to the block's flops. The
port budgets count from the clock edge at the block's port registers, so
the core's tree should bring ``clk`` to the register file's flops at the
block's insertion delay.

==========  ======  ======================================
Clock       Corner  Insertion delay (``array-route-6``)
==========  ======  ======================================
``clk``     SS      394.5 to 459.3 ps, mean 426.1 ps
``clk``     FF      239.0 to 303.6 ps, mean 279.5 ps
==========  ======  ======================================

The figures are the top's own flops on sign-off's extraction (``make
array-skew``). The tiles' flops lie within 372.8 to 438.0 ps at SS and 239.7
to 285.1 ps at FF by the tiles' views (391.8 to 448.9 ps at SS in flat
timing). ``hclk`` reaches only the AHB-Lite slave and the synchronizers in
the control column, and arrives there at 56.0 ps at SS and 33.1 ps at FF
(sign-off's mean). The branches are balanced at SS; at FF the issue
register's branch stands latest (303.7 ps); the ECO stage gives the compute
inputs 20 ps of extra hold margin for it, and flat hold passes.

Resets
------

Both resets are active low and may be asserted at any time, alone or
together. Each must be held long enough for the reset synchronizers and one
handshake round trip between the clocks.

=============  ======  ===============================================  ===============================================
Reset          Clock   Release                                          Minimum length
=============  ======  ===============================================  ===============================================
``rst_n``      clk     at any time, since it is synchronized inside     40 ns (20 cycles of ``hclk``, 39.3 of ``clk``)
``hresetn``    hclk    synchronously to ``hclk``, as AHB-Lite requires  40 ns (20 cycles of ``hclk``)
=============  ======  ===============================================  ===============================================

``rst_n`` goes only to two-flop synchronizers in the control column, one
for each clock. The constraints bound its wire to them to 500 ps and check
no hold on it. ``hresetn`` is timed as a bus input. After ``rst_n`` the
array takes no operation until software sets the enable bit in
``CONTROL``.

Port budgets
------------

The budgets below are those of ``constraints/cbfp_array.sdc`` in the
functional mode, at the slow corner. They count from the clock edge at the
block's port registers. An input's figure is the time after the edge at
which the core's signal arrives at the pin, and an output's figure is the
time the core needs after the pin before the next edge. Every minimum delay
is 0, and the budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on each output.

=========  =====  ===========  ========================================================
Direction  Clock  Budget (ps)  Ports
=========  =====  ===========  ========================================================
in         clk    410          ``op_code``, ``op_acc``, ``op_a_exp``, ``op_b_exp``,
                               ``op_a_data``, ``op_b_data``
out        clk    460          ``res_valid``, ``res_exp``, ``res_data``
in         clk    550          ``op_valid``, ``core_stall``
out        clk    550          ``op_ready``
in         hclk   1000         ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
                               ``hwdata``, ``hready``, ``hresetn``, ``scan_in[20]``
out        hclk   1000         ``hrdata``, ``hreadyout``, ``hresp``, ``scan_out[20]``
in         clk    10           ``scan_in[19:0]``
out        clk    10           ``scan_out[19:0]``
=========  =====  ===========  ========================================================

The compute chains carry no data in functional mode, so their ends have a
token 10 ps outside the block. ``scan_en`` has an input delay of 0, so it
should come straight from a register, and the block's own buffer tree takes
the whole period. Sign-off holds it low in functional mode and high in
shift mode. In shift mode every input and output has 2000 ps of the
5000 ps period outside the block, on both clocks.

Input transition
----------------

Every tile input but the clock is closed for setup at a 120 ps input
transition, and for hold at a 5 ps edge with no driver delay, and the
tile's Liberty views carry 120 ps as the ``max_transition`` of each of
those pins. The top's repair buffers every net into a tile to 20% under
this limit, and sign-off checks it there. A core-level timing run that uses the
tile views in place of the block's own must hold the nets into the tiles to
the same limit, because the tile's own timing was closed at that slew. The
block's own views carry no such limit on their inputs.

Power
-----

The block's supply pins are its M9 straps. The M8 and M9 straps are 1.92 um
wide, with VDD and VSS alternating so that each net repeats every 6 um. The
mesh must be fed at the bump positions that sign-off assumes.

=================  ====================================================
Bumps              Position
=================  ====================================================
grid               50 um from (25, 25) um in the block's coordinates,
                   7 columns by 6 rows
VDD                where the column and row indices add to an even
                   number, 21 bumps
VSS                elsewhere, 21 bumps
pad                16 um square
=================  ====================================================

Under each pad, sign-off feeds every M9 strap of the pad's net at five
points 3 um apart. ``scripts/bump_sources.tcl`` writes these
points from the floorplan into the top's sign-off configuration. The
sources are ideal, so any drop in the package or in the core's grid above
the block comes on top of the block's own.

The block is allowed 2% of static drop on each rail, of which 0.5% goes to
the tile and 1.5% to the top, because the drops of the two levels add.
``make ir-total`` adds the tile's drop to the top's. In ``array-route-3``,
on the earlier tile outline, the two levels together reached 1.24% on VDD
and 1.17% on VSS.

Scan
----

The block has 21 chains, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``.

===================  ======================================================  ======
Chains               Flops                                                   Clock
===================  ======================================================  ======
``scan_in[15:0]``    chain ``4c + i`` through chain ``i`` of the four tiles  clk
                     of column ``c``, row 0 first
``scan_in[19:16]``   the top's compute flops                                 clk
``scan_in[20]``      the top's fabric flops                                  hclk
===================  ======================================================  ======

To shift, hold ``scan_en`` high and run ``clk`` and ``hclk`` at up to
200 MHz. With ``scan_en`` high every flop takes its scan input and every
clock gate is open. The scan flops have only an inverted output, so each
chain inverts at every flop. The chain description
``cbfp_array_scan_chains.txt`` gives each chain's ports, its clock, its
length and whether it inverts from end to end, followed by its flops in
order from ``scan_in``.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``,
each from its level's routed database, and then reads every one of them
back (``make handoff-check``). It builds the routed databases first, and
``make handoff HANDOFF_BUILD=`` takes the ones already in ``build/``.

===================================================  ==============================================
File                                                 Contents
===================================================  ==============================================
``cbfp_array.gds``                                   layout as the flow streamed it, tiles included
``cbfp_array.lef``                                   abstract, signal pins on M5 and M4, supply
                                                     pins on M9
``cbfp_array_slow.lib``                              timing view at SS, 0.63 V, 100 C
``cbfp_array_fast.lib``                              timing view at FF, 0.77 V, 0 C
``cbfp_array.v``                                     netlist, without fill, tap and decap cells
``cbfp_array_slow.spef``, ``cbfp_array_fast.spef``   parasitics of each corner
``cbfp_array_func.sdc``, ``cbfp_array_shift.sdc``    constraints of each mode, resolved
``cbfp_array.pins``                                  pin order, with each pin's layer and centre
``cbfp_array_scan_chains.txt``                       scan chain description
===================================================  ==============================================

The same set exists for ``cbfp_tile``, for flat timing of the tiles at the
core level. ``build/handoff/reports/`` keeps the routed databases' slack
for each mode and corner and the read-back's table.

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``. Each
layer that a level draws on becomes one obstruction over the extent of its
shapes, with the pins on their layers inside it. The tile fills M1 to M6,
so the gaps between its shapes would only draw routes that cannot leave
again, and the default, which bloats each shape, leaves such gaps open.
M7 and above stay free over the tiles, and the array blocks M1 to M9. The
obstructions end where the shapes end, for example 1.08 um short of the
tile's east edge in ``tile-route-2``. Neither abstract carries antenna
data.

Each timing view is written by ``write_timing_model`` in a session with
only its corner's libraries and that corner's SPEF, from the functional
constraints without the driving cells and with ``scan_en`` free, so the
shift arcs are in the view too. The model leaves three things out that
are put back before the view is written:

* OCV in the setup and hold checks. ``write_timing_model`` sets the derates
  aside, and the core's own derate scales only delay arcs, so each check is
  taken again with the 5% derates in place (up to 28 ps more at the tile's
  inputs at SS). Four of the array's checks keep the model's value: the
  setup of ``rst_n``, which ``set_max_delay`` bounds, and the hold of
  ``scan_en`` against ``hclk``.
* The supply pins, which the model lists as plain inputs, become
  ``pg_pin`` groups at the corner's voltage.
* The input transition of the tile's feedthrough arcs. The model tables a
  combinational arc over the load alone, at the budget's 120 ps, which made
  a feedthrough's early path about 20 ps slower than the netlist's
  (``handoff-3``). The tile's model is written a second time at the SDC's
  sharp 5 ps edge, and each feedthrough arc carries both rows, indexed by
  the input transition (``flow/handoff/slew_tables.tcl``). The view then
  matches the netlist within 2.6 ps at both ends (``handoff-4``).

What the views still leave out:

* The input slew. Each check is a single number, taken at the input
  transition in the SDC. For the tile that is the budget that the views
  also carry as ``max_transition`` (see Input transition). The block's SDC
  sets none without its driving cells, so its checks hold for a sharp edge.
* The early paths. Clock-to-output arcs carry the latest path only, so
  hold at the core level sees register outputs later than they are:
  ``south_res[0]`` of the tile leaves at 347 ps at the earliest in its
  netlist and at 572 ps in the view (SS, ``tile-route-2``). Hold across a
  level boundary is judged by flat timing.
* OCV in the delay arcs, which the core's derate covers, and the paths
  inside the level.

The SPEF of each corner is an extraction of its own, but ASAP7 has one set
of extraction rules, so the two hold the same values. ``write_spef`` leaves
the slash unescaped in a few flat names, such as the clock nets that repair
cloned (``clonenet_1_result/g_column[2].column_clock``), and a reader then
drops their parasitics. The hand-off SPEF escapes every slash that does not
follow a module instance, so it reads cleanly against the flat netlist.

Each mode's SDC is written by ``write_sdc`` after the project's SDC is read
with ``SIGNOFF_MODE`` set and both corners loaded, as in the flow. The port
budgets then stand as numbers against the clock pin of the register nearest
the mean clock arrival at both corners (``-reference_pin``), ``scan_en`` is
held by case analysis, and the block's SDC keeps its ``BUFx4`` driving
cells.

``make handoff-check`` reads each view with the tool that integration uses
and ends with one PASS or FAIL line. Every file must be present.

======================  ===================================================================
View                    Read back and compared
======================  ===================================================================
LEF, Liberty            read by OpenROAD without warnings; pin names and directions against
                        the netlist's ports, supplies apart
GDS                     read by KLayout: one top cell of the level's name, its box against
                        the LEF's SIZE, and its metal layers against those the LEF names
netlist, SPEF, SDC      OpenSTA for each mode and corner: worst slack and TNS of setup and
                        hold against the routed database's, from the same run
tile SS Liberty         latest and earliest arrival at each bit of ``ctl_shift``,
                        ``south_a``, ``north_res``, ``lane_count``, ``lane_sat``,
                        ``south_res`` and ``north_a``, from the view in a wrapper and from
                        the netlist with its SPEF, within 5 ps (the earliest output
                        arrival is printed only)
pin order               every LEF pin listed once, at its layer and centre, and in order
                        along each edge group
scan chains             ports, clock and length of each chain; every flop a scan flop of
                        the netlist and every scan flop in a chain
======================  ===================================================================

Register revision 0x02
----------------------

Release 1.1 changes only the block's function: a write to any event
counter zeroes all five (register revision 0x02, in the interface
document). The change was made as an ECO on release 1.0's routed top, and
the tile is release 1.0's. The block's LEF and pin order are byte for byte
release 1.0's (``runs/handoff-6.rst``), so a floorplan made with release
1.0's views stands. Of the sixteen OpenSTA figures of the block's views,
only shift-mode setup at SS moved by more than a picosecond (+445.2 to
+331.8 ps), on the new path from the bus slave's held address to the
counters, which the crossing's 1,017 ps bound covers.

Open items
----------

Both levels are signed off from one clean checkout's ``make signoff``
(``runs/array-route-7.rst``): SIGNOFF PASS at the tile and at the top,
and PASS again with ``--release`` at each. The views come from those
databases (``runs/handoff-5.rst``), and every read-back check passes.
Setup at SS (+5.0 ps), hold (+5.4 ps), port skew (32.2 ps), clock slew
(53.2 ps), IR, routing, DRC and LVS pass at the top. Flat timing passes
setup at SS (+10.8 ps; +30.3 ps top to tile, +98.6 ps tile to top) and
hold at FF (+5.4 ps; +7.6 ps tile to top), and the skew over all flops is
86.5 ps at SS and 64.7 ps at FF.

Nothing is open against a limit. These are worth knowing at integration:

=======================================  ============================================  ==============
Item                                     Figure                                        Run
=======================================  ============================================  ==============
smallest hold margin of the block        +4.9 ps, shift mode at FF (OpenSTA on the     handoff-5
                                         hand-off SPEF)
register outputs in the timing views     latest clock-to-output path only, so early    handoff-5
                                         arrivals read late (``south_res`` slot 0 of
                                         the tile by 221 to 265 ps at SS)
top's DRC                                the deck's sample of the die's 10 um          array-route-7
                                         windows (two draws of 224 of 1,120,
                                         both clean)
=======================================  ============================================  ==============
