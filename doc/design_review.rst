Design review
=============

Before any design work, concrete cases were worked through the plan
against the requirements, and the plan was read through again later. Each
row is a case that broke the plan as it stood, with the fix that the
specification now carries and the testbench run or layout run that covers
it. Bench runs are named by their plusargs
(``tb/cbfp_array_tb.sv``), and layout runs by their record under ``runs/``.

====  ============================================  ========  ============================================  ==================================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==================================
R1    ``core_stall`` sampled at edge 0 holds the    serious   ``op_ready`` is a register that is low in     ``test=stall_ready``
      array at edge 2. With P empty, ``op_ready``             every cycle whose next edge is held, known
      was high in cycle 1, so an operation taken              from the first stall register.
      at edge 2 was never loaded although the core
      counted it as taken.
R2    A drain leaves ``E_k = 21``. A later          serious   An empty accumulator reads as zero and        ``test=clear``, ``test=extremes``
      multiply-add on the same index with                     aligns to ``F' = e_p``. Drains set the empty
      ``e_a = e_b = 0`` aligned to 21 and lost its            flag and updates clear it, both in R. A
      product. A clear of all accumulators failed             clear waits until nothing is in flight.
      the same way, and a clear during an update
      in flight was half applied.
R3    The drain's ``e_r`` was fixed at T1, so a     serious   ``e_r`` comes from the same entry read as     ``test=extremes``
      drain six cycles after an update that raised            the shift, in R, and the top derives
      ``E_k`` from -3 to 25 used the old exponent             ``res_exp`` from it.
      and saturated every lane.
R4    Rotate-add by -1 of ``(0x8000, 0)`` negated   serious   Rotation and conjugation are formed at        ``test=extremes``, model self-test
      -2^15 in 16 bits and added -1.0 for +1.0.               product width. The conjugate product takes
      Rotations by +-j and ``conj(B)`` failed the             the four products with other signs.
      same way.
R5    A saturated 0x7FFF and an exact 0x7FFF        minor     The tile reports ``lane_sat`` with the        ``test=extremes``
      looked alike at the top, so saturated                   drain, and the top counts it in
      components could not be counted.                        ``SATURATED``.
R6    A counter read was in its handshake when      serious   Held data registers take no reset. Each       ``test=reset_cross``
      ``rst_n`` alone was pulsed. The held data               side's reset returns only its own half of
      reset to 0 and the acknowledge pulsed, so               the handshake to idle, and that side waits
      the read ended OKAY with a wrong value. A               to see the other idle before it starts. Each
      fabric reset alone broke control writes the             reset is synchronized into the other domain.
      same way.                                               Each reset's minimum length (40 ns) covers a
                                                              round trip in both clocks.
R7    During a compute reset a control write got    serious   Every access that crosses into the compute    ``test=reset_compute``
      OKAY and took effect after the reset, and a             domain while the fabric sees it in reset
      second write held ``hreadyout`` low for the             gets ERROR, one in wait states included.
      whole reset.
R8    X1 carried the wire from tile (3,3) to the    serious   Lanes send their redundant sign count and     placed and routed timing of X1 and
      control column and a four-level 6-bit                   the top takes the minimum, split into X1 (a   X2 (``placed-loop-paths``,
      maximum, about 1,280 ps against 1,017 ps.               row) and X2 (the rows and the file update).   ``array-route-2``)
R9    Stage R carried the broadcast of ``E_k`` to   serious   The top drives the entry for R from a         placed and routed timing of R into
      the farthest tile, a compare, a subtract and            register with X2's write bypassed in. Each    the farthest tile
      a clamp, about 955 ps, which failed with                lane keeps its own ``F_k`` and precomputes    (``placed-loop-paths``,
      60 ps of skew.                                          ``e_p - F_k``, so only ``s_k`` arrives late.  ``array-route-2``)
R10   ``op_valid`` (550 ps input) gated the load    serious   The port register's data flops load on        placed and routed timing of
      of 1,038 flops across 310 um, leaving about             ``op_ready`` alone and ``op_valid`` sets      ``op_valid`` and ``op_ready``
      22 ps.                                                  only the valid bit.                           (``placed-loop-paths``,
                                                                                                            ``array-route-2``)
R11   Paths of 10 to 30 um from the strip and the   minor     The top's boundary registers are never        hold at FF in the flat timing
      control column into the row-0 and column-0              clocked earlier than the tiles' registers,    across tile boundaries
      tiles missed hold at FF by 20 to 30 ps.                 and the strip leaves room for hold cells.     (``array-route-2``)
R12   A drain behind an update of its accumulator   serious   The tile's drain result register is removed.  ``test=workload``, ``test=random``
      waits five cycles in P and was in Q at edge             The drain rounds and saturates from S         (``FIGURE drain_latency_cycles``)
      12, so the register file took it at edge 13,            straight into Q through the feedthroughs, so
      one over the limit of 12.                               Q loads at edge 11 at the latest.
R13   After ``rst_n`` alone the enable bit was      serious   The enable bit lives only in the compute      ``test=reset_compute``,
      undefined if each domain kept a copy, so                domain, resets to 0 with ``rst_n``, is kept   ``test=reset_fabric``
      software could read enabled while the array             through ``hresetn``, and a read of
      refused operations, and the reverse after               ``CONTROL`` crosses to fetch it.
      ``hresetn`` alone.
====  ============================================  ========  ============================================  ==================================

The recomputation found no fault in the product and accumulator widths,
the two bits of headroom, the six-cycle loop, the hazard history, the
feedthrough slot order, the tile outline and pin pitch, the channel
capacity, the 410 ps, 460 ps and AHB-Lite port budgets, the SLVT cap, the
split of the static drop, or scan shift.

Counter clear ECO
-----------------

The plan for the counter clear (register revision 0x02) was worked through
in the same way before the ECO was built, against the released RTL and
layout. Each row is a case that broke the plan as it stood. The ECO's
scripts are those of release 1.1 (commit ad212a3). Release 1.2 carries
the change in its RTL.

====  ============================================  ========  ============================================  ==================================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==================================
E1    Copying each changed counter flop's fan-in    serious   The edit keeps the released adders, flops     ``counter-clear-2``: routing, drc
      cone replaces five 32-bit adders and                    and gates, and adds gates only at the patch   and frozen in sign-off, with the
      reroutes several hundred nets. The                      points. Sign-off's routing items between a    cells added and nets routed again
      held-wiring technique left two M2                       rerouted and a held net are read for their    (``counter-clear-1`` found one V3
      corner-spacing items between a rerouted and             cause, and the stage changed to clear them.   cut item, and the held vias' cuts
      a held net at 157 nets.                                                                               now stand as obstructions)
E2    STALLS reads 7 with ``core_stall`` low. A     serious   The five counter gates' enable terms are      ``test=counter_clear`` on the RTL
      clear of the D inputs alone leaves the                  patch points. The gates stay and only their   and on the ECO's netlist (gatesim),
      counter's clock gate closed, so the counter             enable logic changes.                         equiv in ``counter-clear-2``
      keeps 7 after an OKAY write.
E3    Synthesis names a flop by its inferred type,  serious   Registers pair by name with the suffix        ``scripts/pair_registers.py`` in
      so a comparison by name sees 162 flops                  stripped. The database's flops stay, and      the stage, frozen in
      removed and 162 added. Copied as new flops,             only their D logic changes.                   ``counter-clear-2``, shift through
      they fail the frozen clock tree and                                                                   every chain of the changed top
      placement and stale the scan chains.
E4    With one write per counter, the five          minor     A write to any counter clears all five at     ``test=counter_clear``
      windows start about 63 compute edges apart              the same compute edge.
      while the array issues one operation per
      cycle, so ratios between counters are off
      by as much.
====  ============================================  ========  ============================================  ==================================

Power recovery respin
---------------------

The plan for release 1.2 (at least 10% less power on the workload, with
spare cells, and release 1.1's function) was worked through in the same way
against the released RTL, layout and budgets before the RTL changed.

====  ============================================  ========  ============================================  ==================================
Id    Failing case                                  Severity  Fix                                           Covered by
====  ============================================  ========  ============================================  ==================================
P1    Holding the multipliers on a rotate-add,      serious   Only what an operation ignores is held: B on  the bench on RTL and both levels'
      the alignment shifters on a drain and the               a rotate-add or drain, and the multipliers'   netlists, ``test=rotate``,
      rounding path on updates breaks the                     inputs on a rotate-add behind a rotation      ``test=stall`` and ``test=reset``
      function. A rotate-add uses the multipliers             path beside them. The stored-side shifter     (``tb/cbfp_operand_hold_tb.sv``),
      (B forced to a power of two), so after a                and the rounding path are not held.           mutants on the new enables and
      multiply-add it adds the old product again,                                                           the rotation mux
      and the drain's shift and the rounding read
      the shifter and the adder's input.
P2    The first plan's gating levers save nothing,  serious   The levers come from what release 1.1         ``runs/power-breakdown.rst``, and
      because every stage is already gated and                lacks: B held, the rotation path, the clock   each lever's gain at the tree in
      the workload updates in nearly every cycle.             tree, sizing and placement. The array's       ``runs/tile-lever-trials.rst``
      Its budgets gave 16 x 7.00 + 9.77 =                     120.8 mW is the goal, and the tile's budget
      121.8 mW, over the 120.8 mW goal.                       (6.94 mW) comes from the breakdown.
P3    Gating the R entry register and its copies    serious   They stay on the free clock with an enable,   sign-off's setup slack and clock
      clocked them up to 140 ps late and cost the             and the top's leaf buffers stay at the        slew at the top, and flat timing
      far tile 24.5 ps of setup, and a tree built             middle of their flops.                        into tile (3, 3)
      from the gates' places gave 226 ps of clock
      slew.
P4    A tied, unchained spare flop fails the        serious   Spares are named ``spare_gNN_``, and the      each changed script seen to fail
      floorplan and scan check, the stitcher, the             stitcher, chain description, shift            on an unchained functional flop;
      shift simulation (every SDFH in the chain               simulation, floorplan check and skew          scan shift and final targets on
      file) and the skew script, 12 flops per                 scripts pass over that prefix with the        release 1.2
      tile and 192 in the tiles.                              reason beside the skip.
P5    Twelve groups of 1.04 um2 take the tile's     minor     The band bounds the net area change, and      final targets on release 1.2
      57.3% to about 57.57%, over 57.5%, and                  groups lose cells before the tile loses
      downsizing beyond about 49 um2 falls below              groups.
      56.5%.
P6    A B hold in the strip's input register        minor     B is held at T1, where the registered         sign-off's setup slack on the new
      needs an enable from ``op_code``, which                 opcode decides it in time.                    enable paths
      arrives 410 ps into the cycle, at gates 310
      um along the strip.
P7    The +5 ps floor named no measure, and         minor     The floor is on sign-off's setup and hold     goals in both levels'
      release 1.1's top reads +4.9 ps of shift                slack at each level and on flat timing.       configurations; flat timing
      hold at FF on the hand-off views and +5.3
      ps in sign-off.
====  ============================================  ========  ============================================  ==================================
