Top on the signed-off tile, from a clean checkout
==================================================

Run ``array-route-2``: ``make signoff`` in a fresh clone, with an empty
build folder, four threads a flow run. The tile was rebuilt there from
synthesis and came out identical to ``tile-route-2`` (the same LEF, Liberty
at all three corners, netlist and DEF). The top was placed again against
the routed tile's views.

Trials at the clock tree and global route
-----------------------------------------

Each change was judged in the working build at the clock-tree stage or at
global route, with the tile's views from ``tile-route-2``. Setup is at SS
after the stage's own repair; hold buffers are those of the clock-tree
stage.

=====  ================================================  ==========================  ==============================
Trial  Change                                            Clock tree                  Global route
=====  ================================================  ==========================  ==============================
a      clock gates moved among their flops               -49.4 ps (gate enable)      stopped, DPL-0036
b      gates left, leaf buffers moved among their flops  -51.0 ps, 1,940 hold bufs   -102.1 ps (``scan_out[15]``)
c      as b, R entry registers at the array's centre     -55.9 ps, 1,969 hold bufs   -188.5 ps before repair, stopped
d      as b, R entry register on the free clock (RTL)    +0.5 ps, 338 hold bufs      -47.4 ps (``entry_shift[1]``)
=====  ================================================  ==========================  ==============================

Trial a put each gate at the middle of its flops. The result register's
gates then stood up to 280 um from the control column that makes their
enable, and the enable missed its setup at the gate. Buffers that repair
put over the tiles also lay beyond the legalizer's default reach, which
``flow/cbfp_array/route.tcl`` now widens.

Trial b kept the gates where the placer left them and moved the leaf
buffers instead. The scan ends of the compute chains then bound, since a
chain of tiles crosses the die twice within a 500 ps budget, although the
chains carry no data in functional mode. Their budget became a token
10 ps outside the block.

Trial c moved the R entry registers to the crossing of the middle
channels. It made stage R worse: the registers' QN inverters stayed in the
control column, and the entry register, behind its clock gate, was
clocked at 628 ps against a mean of 484 ps for the top's registers::

     1    2.8   47.3  105.1  581.5 ^ clone_1_exponent/entry_gate/gate/GCLK (ICGx1_ASAP7_75t_R)
     2    5.0   12.6   27.1  608.6 ^ clkbuf_0_clonenet_1_exponent/entry_clock/Y (BUFx12f_ASAP7_75t_L)
     6    4.1   10.0   19.1  627.7 ^ clkbuf_1_1__f_clonenet_1_exponent/entry_clock/Y (BUFx12f_ASAP7_75t_L)
                10.1    0.3  628.0 ^ exponent/entry_shift[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)

Trial d keeps the registers in the control column and loads them by an
enable on the free clock (``rtl/cbfp_exponent.sv``), the last RTL change
before the freeze. ``make function`` passed on it (lock, design, bench,
coverage and mutants). Setup at the clock-tree stage went from -55.9 to
+0.5 ps and the hold buffers from 1,969 to 338. The padding of a micron
around each BUFx12f came after trial d and changed the clock-tree stage's
setup to +0.1 ps and its hold buffers to 325.
