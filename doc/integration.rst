Integration notes
=================

These notes are for the core's integration team. ``cbfp_array`` is one
hard block per core. It sits beside the vector register file, whose read
ports A and B and write slot face the block's south edge, and it takes the
core's issue signals and the AHB-Lite configuration bus on its west edge.

Views
-----

``make handoff`` builds the views into ``build/handoff/``:

=========================================  =============================================
View                                       Contents
=========================================  =============================================
``cbfp_array.gds``                         layout, tiles included
``cbfp_array.lef``                         abstract, pins on M5 (south) and M4 (west)
``cbfp_array_{slow,typical,fast}.lib``     timing views at SS, TT and FF
``cbfp_array.v``                           final netlist
``cbfp_array_{slow,typical,fast}.spef``    parasitics
``cbfp_array.sdc``                         constraints of mode ``func``
``cbfp_array.pins``                        the pin order, also in ``pins/``
``scan_chains.txt``                        each chain's flops in shift order
=========================================  =============================================

Each timing view is written in a session of its own corner.
The same set exists for ``cbfp_tile``, for flat timing at the core level.
The timing views come without a driving cell on the clock port, so the
core's own clock driver is counted once.

Placement and pins
------------------

The south edge carries the 1,536 operand and result pins in the register
file's order: lane 0 at the west end, and within a lane, for each bit
from 0 to 31, the operand A bit, the operand B bit and the result bit. The
narrow fields (``op_code``, ``op_acc``, both exponents, ``res_valid`` and
``res_exp``) sit at the west end of the south edge. Everything else enters
on the west edge. The block routes M1 to M7. M8 and M9 carry its supply
mesh, straps of 1.92 um every 6 um per net, which the core's grid joins at
the bump positions: a 50 um grid from (25, 25) um in the block's
coordinates, VDD where the column and row indices add to an even number
and VSS elsewhere, each with a 16 um pad.

Clocks and resets
-----------------

``clk`` (983.04 MHz) and ``hclk`` (500 MHz) are asynchronous to each other.
The block's timing views give the clock insertion delay at each port, and
the core's tree should bring ``clk`` to the block so that the register
file's flops and the block's port registers are clocked within 30 ps of
each other.

``rst_n`` may be asserted and released at any time, since it is
synchronized inside. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires. Each reset must be held for at least
40 ns. After ``rst_n`` the array is disabled until software sets the
enable bit in ``CONTROL``.

Port timing
-----------

Delays count from the clock edge at the block's port registers, at the
slow corner.

==============================================  ============  =========================================
Ports                                           Direction     Budget
==============================================  ============  =========================================
``op_code``, ``op_acc``, exponents, data        in            arrive by 410 ps
``res_valid``, ``res_exp``, ``res_data``        out           leave 460 ps before the edge
``op_valid``, ``core_stall``                    in            arrive by 550 ps
``op_ready``                                    out           leave 550 ps before the edge
AHB-Lite, ``scan_in[20]``, ``scan_out[20]``     both          1.0 ns
``scan_in[19:0]``, ``scan_out[19:0]``           both          10 ps outside (no data in functional mode)
==============================================  ============  =========================================

Scan
----

The block has 21 chains: ``scan_in[15:0]`` run through the four tiles of a
column for each chain index, ``scan_in[19:16]`` through the top's compute
flops and ``scan_in[20]`` through its fabric flops, which shift on
``hclk``. ``scan_en`` high selects shift and opens every clock gate. Shift
runs at 200 MHz on both clocks. Every chain inverts at each scan flop, and
``scan_chains.txt`` gives each chain's length and parity.
