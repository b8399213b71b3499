Orpine-CBFP interface
=====================

The array takes operations on a valid/ready operand port, returns each
drained accumulator on a valid-only result port, and is configured over
AHB-Lite. The specification gives the arithmetic of each operation, and the
integration notes give the port timing. ``ACCUMULATORS`` sets the width of
``op_acc`` to ``$clog2(ACCUMULATORS)`` bits (``IB`` below).

Ports of cbfp_array
-------------------

=================  ====  =====  ======  ===============================================
Port               Dir   Width  Clock   Use
=================  ====  =====  ======  ===============================================
``clk``            in    1              compute clock, 983.04 MHz
``rst_n``          in    1              compute reset, active low
``hclk``           in    1              fabric clock, 500 MHz
``hresetn``        in    1              fabric reset, active low
``op_valid``       in    1      clk     operation offered
``op_ready``       out   1      clk     operation taken when both are high
``core_stall``     in    1      clk     hold the array
``op_code``        in    3      clk     operation code, as in the specification
``op_acc``         in    IB     clk     accumulator index
``op_a_exp``       in    4      clk     exponent of operand A
``op_b_exp``       in    4      clk     exponent of operand B
``op_a_data``      in    512    clk     operand A, lane ``l`` in bits ``32l+31:32l``
``op_b_data``      in    512    clk     operand B
``res_valid``      out   1      clk     one cycle per drained vector
``res_exp``        out   4      clk     result exponent ``e_r``
``res_data``       out   512    clk     result vector
``hsel``           in    1      hclk    AHB-Lite select
``haddr``          in    12     hclk    byte address
``htrans``         in    2      hclk    transfer type
``hwrite``         in    1      hclk    write
``hsize``          in    3      hclk    transfer size
``hwdata``         in    32     hclk    write data
``hready``         in    1      hclk    bus ready
``hrdata``         out   32     hclk    read data
``hreadyout``      out   1      hclk    transfer done
``hresp``          out   1      hclk    1 for ERROR
``scan_en``        in    1              shift enable and clock-gate override
``scan_in``        in    21             chain inputs
``scan_out``       out   21             chain outputs
=================  ====  =====  ======  ===============================================

The slave has no HBURST, HPROT or HMASTLOCK, since it would ignore them.
``scan_out`` is driven low in the functional RTL, and the chains are
stitched in the layout (see the specification's Scan section).

Operand port
~~~~~~~~~~~~

An operation is taken at an edge where ``op_valid`` and ``op_ready`` are
both high. ``op_ready`` comes from a register and never depends on
``op_valid`` in the same cycle. It is high when all of these hold:

- the compute domain and every tile are out of reset
- the enable bit of the control register is 1 and no clear is pending
- the next edge does not hold the array (``core_stall`` was low two edges
  before that edge, see Stall)
- the port register will be empty at the next edge, or its operation will
  issue there

The operation's fields are sampled only at that edge. No operation is lost
or taken twice, whatever ``core_stall`` does. ``op_acc`` must be below
``ACCUMULATORS`` on every operation but a no-operation.

Result port
~~~~~~~~~~~

``res_valid`` is high for exactly one cycle for each drain, and the
register file takes ``res_exp`` and ``res_data`` at the edge that ends that
cycle. Results leave in the order in which their drains were taken. A drain
taken at edge 0 gives ``res_valid`` in the cycle after edge 6 at the
earliest, and after edge 11 at the latest when the array is not held, so
the register file has the result at edge 12 or before. Each held edge adds
one cycle.

Stall
~~~~~

``core_stall`` sampled high at edge ``e`` holds the array at edge
``e+2``. While it is held nothing moves, and ``op_ready`` and
``res_valid`` are low. ``core_stall`` high for ``n`` consecutive edges
holds the array for ``n`` edges.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================================  ================================================
Case                                                       Outcome
=========================================================  ================================================
operation on ``k`` within five issues of another on ``k``  waits in P and issues at the sixth advance after
                                                           the earlier one
drain right after an update of ``k``                       waits as above, then drains the sum including
                                                           that update, with ``e_r`` from the update's
                                                           ``E_k``
update right after a drain of ``k``                        waits as above, then starts from empty
clear while operations are in flight                       the operations in flight complete, and then all
                                                           accumulators are empty
clear against an operation in P                            the operation issues ahead of the clear and
                                                           lands before it. P takes nothing new until the
                                                           clear completes.
``core_stall`` against ``op_valid``                        ``op_ready`` is already low in the cycle before
                                                           a held edge, so nothing is lost or doubled
counter clear against a counter event in the same cycle    the clear wins. The counter is 0 after that
                                                           ``clk`` edge, and the event is not counted.
counter write, then a read of a counter                    the read crosses after the write's handshake
                                                           has ended and returns the events counted since
                                                           the clear
counter write against ``rst_n``                            the write gets ERROR while the compute domain
                                                           is in reset as the fabric sees it. The counters
                                                           are 0 after the reset, whether the clear landed
                                                           before it, at the same edge or not at all.
``hresetn`` while a counter write is in wait states        the bus access is dropped, as for ``CONTROL``.
                                                           A write that had already crossed still clears
                                                           the counters.
transfer offered while a counter write is in wait states   AHB-Lite holds it with ``hreadyout`` low, as
                                                           for any access that crosses
=========================================================  ================================================

Ports of cbfp_tile
------------------

The tile is one lane. The top drives every ``ctl_`` input from a register,
and ``ctl_valid`` is low in every cycle whose next edge is held.

===================  ====  =====  =====  ================================================
Port                 Dir   Width  Edge   Use
===================  ====  =====  =====  ================================================
``clk``              in    1      west   compute clock
``rst_n``            in    1      west   synchronous reset from the top, active low
``ctl_valid``        in    1      west   an operation issues into T1 at the next edge
``ctl_code``         in    3      west   its ``op_code``
``ctl_acc``          in    IB     west   its accumulator index
``ctl_exp``          in    5      west   its ``e_p``
``ctl_stall``        in    1      west   the top's first stall register
``ctl_empty``        in    1      west   empty flag of the operation in R logic
``ctl_shift``        in    7      west   ``s_k`` of the operation in R logic, signed
``ctl_result_exp``   in    4      west   ``e_r`` of the operation in R logic
``lane_count``       out   6      west   redundant sign count from L, registered
``lane_sat``         out   2      west   saturated components of the drain in D
                                         (bit 0 real, bit 1 imaginary)
``south_a``          in    128    south  four slots of operand A, own lane in slot 0
``south_b``          in    128    south  four slots of operand B
``south_res``        out   128    south  four result slots, own result in slot 0
``north_a``          out   96     north  ``south_a`` slots 1 to 3 as slots 0 to 2
``north_b``          out   96     north  ``south_b`` slots 1 to 3 as slots 0 to 2
``north_res``        in    96     north  becomes ``south_res`` slots 1 to 3
``scan_en``          in    1      west   shift enable and clock-gate override
``scan_in``          in    4      west   chain inputs
``scan_out``         out   4      west   chain outputs
===================  ====  =====  =====  ================================================

Slot ``j`` is bits ``32j+31:32j``. The feedthroughs are buffered wires
with no register. ``south_res`` slot 0 is combinational from the tile's S
register through the drain's rounding, and the top registers it in Q.
``lane_sat`` is combinational in the same way. The top ties ``north_res``
of the north row low.

The top's entry register for stage R is loaded at the edge that moves the
operation into M2, so ``ctl_empty``, ``ctl_shift`` and ``ctl_result_exp``
are steady in the cycle in which the tile's R logic uses them. For a drain
the top sends ``e_r``, and for an update the tile ignores it.

Configuration registers
-----------------------

The slave takes 32-bit accesses (``hsize`` 2) to word-aligned addresses.
Any other size or alignment, and any address not listed, gets an ERROR
response and changes nothing. IDLE and BUSY transfers get an OKAY with no
wait state. The map below is revision 0x02.

=======  =============  ====  ===========================================  ==========
Address  Name           Kind  Fields                                       Reset
=======  =============  ====  ===========================================  ==========
0x000    ``ID``         RO    [31:16] 0xCBF0, [15:8] revision 0x02,        0xCBF002nn
                              [7:0] ``ACCUMULATORS``
0x004    ``CONTROL``    RW    [0] enable, [1] clear (write 1 to start,     0
                              writing 0 has no effect, reads 1 until the
                              clear is done)
0x008    ``STATUS``     RO    [0] busy (an operation in P, a no-operation  0
                              included, T1 to X2 or Q), [1] held (the
                              edge that ends this cycle is held)
0x010    ``ISSUED``     RW    operations issued, drains included, no-ops   0
                              excluded
0x014    ``DRAINS``     RW    drains issued                                0
0x018    ``HAZARDS``    RW    cycles in which P holds an operation that    0
                              the hazard rule keeps back (also while a
                              clear is pending), held cycles excluded
0x01C    ``STALLS``     RW    held cycles                                  0
0x020    ``SATURATED``  RW    saturated result components                  0
=======  =============  ====  ===========================================  ==========

Every register but ``ID`` lives in the compute domain. The enable bit is
held there only, and resets with ``rst_n``. ``hresetn`` leaves it unchanged,
and a read of ``CONTROL`` fetches it. Clearing the enable bit stops new
operations from being taken, and an operation already in P still issues. An
``ID`` read and a write to ``ID`` or ``STATUS`` never cross, so they get
OKAY with no wait state, even during a compute reset, and the writes change
nothing. Bits of ``CONTROL`` above 1 are ignored and read as 0.

An access to a compute-domain register crosses the clock boundary by a
request and acknowledge handshake with the data held, and takes 5 to 7 wait
states at the rated clocks, the most when it follows another such access
directly. A write to a counter crosses in the same way as a write to
``CONTROL``, with the same wait states, and gets ERROR while the compute
domain is in reset as the fabric sees it (see Resets). ``ID``, writes to
``ID`` and ``STATUS``, and ERROR responses stay in the fabric domain.

The counters are 32 bits and wrap. A write of any value to any of the five
sets all five to 0 at the same ``clk`` edge, and its write data is not used.
``ISSUED`` and ``DRAINS`` count at the edge at which the operation issues
into T1, ``HAZARDS`` and ``STALLS`` at the edge that ends the counted cycle,
and ``SATURATED`` two edges after the drain's result enters Q. A drain in
flight at a counter clear is therefore counted in ``DRAINS`` before it and
its saturated components after it. In revision 0x01 a write to a counter was
dropped with OKAY, and the counters could be zeroed only by a compute reset,
which also empties the array and clears the enable bit.

An ERROR response has the usual two cycles, first ``hreadyout`` low with
``hresp`` high, then both high.

Resets
------

Either reset may be asserted alone or with the other, at any time.
``rst_n`` passes through a two-flop synchronizer into the compute domain,
and a second one brings it into the fabric domain. ``hresetn`` is released
synchronously to ``hclk``, as AHB-Lite requires, so the fabric side takes it
directly as a synchronous reset and leaves reset at the same edge as the
bus master. A synchronizer there would hold the slave in reset for two more
cycles, in which the master may already start a transfer. The compute
domain needs no copy of ``hresetn``, because the handshake recovers from a
fabric reset by itself (see below).

Each reset must be held low for at least 40 ns (20 cycles of ``hclk``, 39.3
of ``clk``). That covers the reset synchronizers and one handshake round
trip in both clocks. Control outputs are defined from the third edge of
their own clock after the reset is asserted.

``rst_n`` alone
  P, every pipeline stage and Q are emptied and every accumulator is marked
  empty. The enable bit and the clear request return to 0 and the counters
  to 0. ``op_ready`` is low until the sequencer and all tiles are out of
  reset and software sets the enable bit again. On the fabric side, an
  access to a compute-domain register, read or write, gets ERROR when its
  address phase comes between the second ``hclk`` edge after ``rst_n`` falls
  and the time the fabric sees the reset end. An access still in wait states
  after the second ``hclk`` edge after ``rst_n`` falls gets ERROR too, and
  one whose wait states end by that edge gets OKAY, a read with its value
  from before the reset. An access that starts in the first four
  ``hclk`` cycles after ``rst_n`` rises may get either ERROR or OKAY, and
  later ones get OKAY. An access that gets ERROR leaves every register as
  the reset leaves it. ``ID`` reads are answered throughout.

``hresetn`` alone
  From the first ``hclk`` edge at which ``hresetn`` is low the slave is
  idle with ``hreadyout`` high and ``hresp`` low, takes no transfer, and
  drops an access in wait states. A write that had already crossed still
  takes effect. The compute domain keeps running, and its enable bit and
  counters keep their values. An access in the first cycle after
  ``hresetn`` rises gets its normal response. The minimum length of
  ``hresetn`` covers a handshake round trip, so the compute side has
  finished any old handshake by then.

Both together
  Each side resets as above, and the array starts empty and disabled.
