Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it by hand, and again later in a second
reading of the plan. Each row is a case that broke the plan as it stood,
with the fix that the specification now carries and the testbench run or
layout run that covers it. Bench runs are named by their plusargs
(``tb/cbfp_array_tb.sv``), and layout runs by their record under ``runs/``.

=====  ==================================================  ========  ==================================================  ==================================
Id     Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ==================================
R1     ``core_stall`` sampled at edge 0 holds the array    serious   ``op_ready`` is a register that is low in every     ``test=stall_ready``
       at edge 2. With P empty, ``op_ready`` was high in             cycle whose next edge is held, known from the
       cycle 1, so an operation taken at edge 2 was never            first stall register.
       loaded although the core counted it as taken.
R2     A drain leaves ``E_k = 21``. A later multiply-add   serious   An empty accumulator reads as zero and aligns to    ``test=clear``,
       on the same index with ``e_a = e_b = 0`` aligned to           ``F' = e_p``. Drains set the empty flag and         ``test=extremes``
       21 and lost its product. A clear of all                       updates clear it, both in R. A clear waits until
       accumulators failed the same way, and a clear                 nothing is in flight.
       during an update in flight was half applied.
R3     The drain's ``e_r`` was fixed at T1, so a drain     serious   ``e_r`` comes from the same entry read as the      ``test=extremes``
       six cycles after an update that raised ``E_k``                shift, in R, and the top derives ``res_exp`` from
       from -3 to 25 used the old exponent and saturated             it.
       every lane.
R4     Rotate-add by -1 of ``(0x8000, 0)`` negated -2^15   serious   Rotation and conjugation are formed at product      ``test=extremes``,
       in 16 bits and added -1.0 for +1.0. Rotations by              width. The conjugate product takes the four         model self-test
       +-j and ``conj(B)`` failed the same way.                      products with other signs.
R5     A saturated 0x7FFF and an exact 0x7FFF looked       minor     The tile reports ``lane_sat`` with the drain, and   ``test=extremes``
       alike at the top, so saturated components could               the top counts it in ``SATURATED``.
       not be counted.
R6     A counter read was in its handshake when            serious   Held data registers take no reset. Each side's      ``test=reset_cross``
       ``rst_n`` alone was pulsed. The held data reset to            reset returns only its own half of the handshake
       0 and the acknowledge pulsed, so the read ended               to idle, and that side waits to see the other
       OKAY with a wrong value. A fabric reset alone broke           idle before it starts. Each reset is synchronized
       control writes the same way.                                  into the other domain. Each reset's minimum length
                                                                     (40 ns) covers a round trip in both clocks.
R7     During a compute reset a control write got OKAY     serious   Every access that crosses into the compute          ``test=reset_compute``
       and took effect after the reset, and a second                 domain while it is in reset gets ERROR, one in
       write held ``hreadyout`` low for the whole reset.             wait states included.
R8     X1 carried the wire from tile (3,3) to the control  serious   Lanes send their redundant sign count and the top   placed timing of X1 and X2,
       column and a four-level 6-bit maximum, about                  takes the minimum, split into X1 (a row) and X2     ``runs/``
       1,280 ps against 1,017 ps.                                    (the rows and the file update).
R9     Stage R carried the broadcast of ``E_k`` to the     serious   The top drives the entry for R from a register     placed timing of R into the
       farthest tile, a compare, a subtract and a clamp,             with X2's write bypassed in. Each lane keeps its    farthest tile, ``runs/``
       about 955 ps, which failed with 60 ps of skew.                own ``F_k`` and precomputes ``e_p - F_k``, so only
                                                                     ``s_k`` arrives late.
R10    ``op_valid`` (550 ps input) gated the load of       serious   The port register's data flops load on             placed timing of ``op_valid``
       1,038 flops across 310 um, leaving about 22 ps.               ``op_ready`` alone and ``op_valid`` sets only the   and ``op_ready``, ``runs/``
                                                                     valid bit.
R11    Paths of 10 to 30 um from the strip and the         minor     The top's boundary registers are never clocked      hold at FF in the flat timing
       control column into the row-0 and column-0 tiles              earlier than the tiles' registers, and the strip    across tile boundaries
       missed hold at FF by 20 to 30 ps.                             leaves room for hold cells.
R12    A drain behind an update of its accumulator waits   serious   The tile's drain result register is removed. The    ``test=workload``,
       five cycles in P and was in Q at edge 12, so the              drain rounds and saturates from S straight into     ``test=random``
       register file took it at edge 13, one over the                Q through the feedthroughs, so Q loads at edge 11   (``FIGURE drain_latency_cycles``)
       limit of 12.                                                  at the latest.
R13    After ``rst_n`` alone the enable bit was undefined  serious   The enable bit lives only in the compute domain,   ``test=reset_compute``,
       if each domain kept a copy, so software could read            resets to 0 with ``rst_n``, is kept through         ``test=reset_fabric``
       enabled while the array refused operations, and               ``hresetn``, and a read of ``CONTROL`` crosses to
       the reverse after ``hresetn`` alone.                          fetch it.
=====  ==================================================  ========  ==================================================  ==================================

What held up under the recomputation: the product and accumulator widths,
the two bits of headroom, the six-cycle loop, the hazard history, the
feedthrough slot order, the tile outline and pin pitch, the channel
capacity, the 410, 460 and AHB-Lite port budgets, the SLVT cap, the split
of the static drop and scan shift.
