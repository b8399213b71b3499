counter-clear-1: the counter clear ECO, first trial
===================================================

Run ``counter-clear-1`` took the counter clear ECO stage
(``flow/cbfp_array/counter_clear.tcl``) in the working build at eight
threads, from release 1.0's routed top (the ``eco`` variant's final
database, that of ``array-eco-6`` and ``array-route-7``), then the
variant's final report, GDS and ``signoff run`` at six threads. The tile
was not touched.

The edit
--------

The patched top's synthesis netlist pairs with the released one register
for register once synthesis's cell-type suffix is stripped
(``scripts/pair_registers.py``)::

    2316 registers and clock gates released, 2316 patched, 162 renamed by type
      1 from $_SDFFE_PP0P_ to $_SDFFE_PP1P_
      1 from $_SDFFE_PP1P_ to $_SDFFE_PP0P_
      160 from $_SDFF_PN0_ to $_SDFF_PP0_
    PAIR REGISTERS PASS

The 160 are the counter bits, whose reset term gained the clear, and the
two are ID's revision bits 8 and 9 in ``hrdata``. The check failed as it
should on the patched netlist with one counter flop deleted
(``removed registers/g_counter[2].count[7]$_SDFF_PN0_``, ``PAIR REGISTERS
FAIL: 1 removed, 0 added``).

In the routed database every counter bit takes the synchronous reset at a
gate of its own fan-in cone (an AND2, AND3, OA211 or OA21 pin on
``reset_n``, or a NOR2, AOI21 or AOI211 pin on its inverse; bit 31 of
SATURATED at two gates behind an AO21). So do the five counter gates'
enables. The stage masks those 166 reset pins with the decoded clear
rather than adding a gate at each of the 160 D pins, which gives
``count <= 0`` on either event with five masking gates. ID's revision
changes from 0x01 to 0x02 by swapping the D pins and data inputs of the OR
gate that sets bit 8 and the AND gate that clears bit 9 on an ID read, so
no gate is added there. The crossing decode of ``cbfp_ahb`` gains one
AO32 for the counter words and an AO21 into each of the two state terms::

    ECO: compute reset tree of 39 nets
    ECO: 11 gates added, 5 reset nets masked at 166 pins
    ECO: 32 nets changed, 21698 held
    ECO: 21 changed nets left out of the extraction
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO: 11 cells new or changed, 0 base cells changed:
    ECO: 32 nets to route
    ECO: 20 routed nets run over new cells
    ECO: routing 52 nets, 20493 routed nets held as 336581 obstructions
    [INFO DRT-0199]   Number of violations = 194.
    [INFO DRT-0199]   Number of violations = 0.

The two resized cells are new masking gates. The 20 nets over new cells
include two clock leaf nets (``hclk`` and counter 0's gated clock) and
``scan_en``'s branch, whose cells and places stay. On the session's own
extraction the worst slack stayed at +5.01 ps setup and went from +5.38
to +5.33 ps hold. The 11 new gates sit in the control column among the
counters and the bus slave (``runs/counter_clear_cells.png``, new cells in
magenta).

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 198 s
    PASS  slack        30 of 30 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 977 s
    FAIL  routing      5 of 6 items passed, 1344 s
    PASS  gatesim      22 of 22 items passed, 1453 s
    PASS  equiv        6 of 6 items passed, 1483 s
    PASS  rtl          7 of 7 items passed, 1781 s

    Lef58CutSpacingTable/V3: registers/_0390_ and registers/net5735 at 8.307 188.628 um

The run was stopped with the DRC and mutant checks unfinished, once the
routing item was read. Its bench and gate simulation ran on a bench that
was still being written, so they count for nothing here.

The item lies between ``registers/_0390_``, which gained the new address
gate as a load and was routed again, and ``registers/net5735``, a held
net. The held wiring stood in the router as obstructions of its metal,
vias included, but not of the via cuts, so the router never saw the held
V3 cut that its new cut came too close to. This is finding E1 in a new
form. The stage now also lays each held via's cuts as obstructions on the
cut layers. A trial of that stage (``counter_clear_trial``, the same 52
nets, 456,681 obstructions) routed clean and passed sign-off's routing
check alone (``PASS routing 6 of 6 items passed, 419 s``).
