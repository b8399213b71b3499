Orpine-CBFP specification
=========================

Orpine-CBFP is the complex block-floating-point lane array of the vector
unit. It multiplies and accumulates 512-bit vectors of 16 complex elements
that share one exponent per vector, as fronthaul block-floating-point
compression delivers them, and drains the accumulators back into the
register file as block-floating-point vectors.

The design is one hardened tile, ``cbfp_tile``, placed 16 times in a 4x4
array, and the top level ``cbfp_array``. Each tile is one lane and works on
one complex element. The top holds the operand and result port registers,
the operation sequencer with its hazard history and global stall, the
block-exponent file with its minimum tree, and the AHB-Lite configuration
registers. The compute clock ``clk`` runs at 983.04 MHz (eight times the
122.88 MHz NR sample rate, 1017 ps in the constraints) and the fabric clock
``hclk`` at 500 MHz, asynchronous to it. The kit is ASAP7.

The ports and registers, and what each reset does, are in
``interface.rst``. The Python model in ``model/cbfp_model.py`` is the
reference for every result bit, and this document is the reference for the
model.

Number formats
--------------

A 512-bit vector holds 16 lanes. Lane ``l`` is in bits ``32l+31:32l``, with
the real mantissa in the low half and the imaginary mantissa in the high
half. Mantissas are two's-complement Q1.15 and each vector has one unsigned
4-bit exponent ``e``, so a component ``m`` stands for ``m * 2^(e-15)``.

============================  ==============================================  ============================
Quantity                      Mantissa (per component)                        Exponent
============================  ==============================================  ============================
operand element               16 bits signed                                  ``e_a`` or ``e_b``, 0 to 15
product                       33 bits signed, weight of LSB ``2^(e_p-30)``    ``e_p``, 0 to 30
accumulator                   40 bits signed, weight of LSB ``2^(F-30)``      frame ``F``, 0 to 31
block exponent                                                                ``E``, -7 to 31 (6 bits)
result element                16 bits signed, weight of LSB ``2^(e_r-15)``    ``e_r``, 0 to 15
============================  ==============================================  ============================

Operations
----------

``op_code`` selects the operation. ``A`` and ``B`` are the operand
elements of one lane and ``k`` is ``op_acc``.

======  ==================  ===============================================  ============
Code    Name                Effect on accumulator ``k``                       ``e_p``
======  ==================  ===============================================  ============
000     multiply-add        ``acc += A * B``                                  ``e_a + e_b``
001     conjugate multiply  ``acc += A * conj(B)``                            ``e_a + e_b``
        -add
010     drain               result port gets ``acc``; ``acc`` becomes empty
011     no operation        nothing; the slot is issued as a bubble
100     rotate-add +1       ``acc += A``                                      ``e_a``
101     rotate-add +j       ``acc += j * A``                                  ``e_a``
110     rotate-add -1       ``acc += -A``                                     ``e_a``
111     rotate-add -j       ``acc += -j * A``                                 ``e_a``
======  ==================  ===============================================  ============

Products
~~~~~~~~

With ``A = a_r + j a_i`` and ``B = b_r + j b_i``, the 33-bit product
components are exact integers:

- multiply-add: ``p_r = a_r b_r - a_i b_i`` and ``p_i = a_r b_i + a_i b_r``
- conjugate multiply-add: ``p_r = a_r b_r + a_i b_i`` and
  ``p_i = a_i b_r - a_r b_i``
- rotate-add: ``(p_r, p_i)`` is ``(a_r, a_i)``, ``(-a_i, a_r)``,
  ``(-a_r, -a_i)`` or ``(a_i, -a_r)``, each times ``2^15``, so that the
  product's scale is that of a multiply by 1.0 at ``e_b = 0``

Rotation and conjugation are formed at 17 bits or more, never in 16 bits,
because ``-(-2^15)`` does not fit 16 bits. The largest magnitude is
``2^31`` (``(-2^15)(-2^15) + (-2^15)(-2^15)``), which 33 bits hold. Rotate
and no-operation codes read no ``B``.

Accumulators and block exponents
--------------------------------

There are ``ACCUMULATORS`` accumulators (planned 8, accepted 6 to 16),
each one 40-bit signed mantissa per component in every lane. Accumulator
``k`` of all 16 lanes forms one block. For each block the top keeps the
block exponent ``E_k``, the pending shift ``s_k`` and an empty flag. Every
lane keeps the frame ``F_k`` of its own copy, which is the same in all
lanes because every lane computes it from the same values.

``E_k`` is the frame at which the block's largest component would have
exactly ``H = 2`` redundant sign bits, and ``s_k = F_k - E_k`` is the left
shift that would bring the stored mantissas there. The stored mantissas are
never shifted in place. The shift is applied at the next update or drain.

``E_k`` is held in 6 bits with a bias of 7 (code ``E_k + 7``, 0 to 38).
We clamp it below at -7 because a smaller value changes nothing. An update
aligns to at least ``e_p >= 0``, and a drain already gives ``e_r = 0`` at
``E_k = -7``. Above ``E_k = 8`` every drain saturates, so the upper clamp
only has to keep the frame in 5 bits. We put it at 31, where the frame
stops growing and the 40-bit sums saturate instead. Full-scale updates at
``e_p = 30`` into one accumulator reach 31 after 64 updates, the clamp acts
from the 128th, and the sums saturate from the 512th, so the testbench can
reach both.

Redundant sign count
~~~~~~~~~~~~~~~~~~~~

The redundant sign count ``n(x)`` of a 40-bit value is the number of bits
below bit 39 that equal bit 39, counted from bit 38 down to the first bit
that differs. It lies in 0 to 39, and 0 and -1 give 39. A lane's count is
the smaller of its two components' counts, and ``n_min`` is the smallest
lane count of the array.

Update
~~~~~~

For an update (multiply-add, conjugate multiply-add, rotate-add) of
accumulator ``k`` with product ``(p_r, p_i)`` at exponent ``e_p``:

1. If ``k`` is empty, the stored mantissas read as zero and the new frame
   is ``F' = e_p``. Otherwise ``F' = max(E_k, e_p)``.
2. The stored mantissa is shifted right by ``F' - F_k``. A negative amount
   is a left shift, and it is never more than ``s_k``, so no bit is lost.
3. The product is shifted right by ``F' - e_p``.
4. Each component's two terms are added in 41 bits and the sum is
   saturated to 40 bits (to ``-2^39`` or ``2^39 - 1``).
5. The sums are written as accumulator ``k`` with ``F_k = F'`` and the
   empty flag is cleared.
6. The top takes ``n_min`` over the 16 lanes and writes
   ``E_k = clamp(F' - n_min + 2, -7, 31)`` and ``s_k = F' - E_k``.

Every right shift truncates toward minus infinity (an arithmetic shift).
The lane computes ``d = e_p - F_k`` ahead of time. The stored shift is then
``max(-s_k, d)``, the product shift is ``max(-s_k - d, 0)``, and
``F' = F_k + max(-s_k, d)``, so ``s_k`` is the only late input.

To see why the sum fits, note that after step 6 every lane holds at least
two redundant sign bits at ``E_k``, so an aligned stored mantissa is below
``2^37`` in magnitude. The aligned product is at most ``2^31``, and the sum
is below ``2^38``. Saturation in step 4 is reached only after ``E_k`` was
clamped at 31.

``s_k`` lies in -1 to 37. The value -1 appears when the new sum has only
one redundant sign bit, and the next update then shifts right by at least
one.

Drain
~~~~~

A drain of accumulator ``k`` gives the result exponent
``e_r = min(E_k + 7, 15)``, which puts the largest lane in [0.5, 1) of the
result scale whenever ``E_k`` is 8 or less. Each component ``x`` at frame
``F_k`` becomes ``x * 2^(F_k - 30 - e_r + 15)`` in result units, that is a
shift right by ``t = e_r + 15 - F_k`` (``t`` lies in -15 to 23):

- ``t > 0``: round half to even at bit ``t``. With ``q = x >> t``, the
  guard bit ``g = x[t-1]`` and the sticky bit ``s`` (any of ``x[t-2:0]``
  set), the rounded value is ``q + 1`` when ``g`` and (``s`` or ``q`` is
  odd), else ``q``.
- ``t <= 0``: the value is ``x * 2^(-t)``, which is exact.

The value is then saturated to -32768 to 32767, and the lane flags each
component that saturated. Note that rounding carries any value from
32767.5 up to 32768, which then saturates, even where ``E_k`` is 8 or
less. A drain of an empty accumulator gives zero mantissas, ``e_r = 0`` and
no saturation. Either way the accumulator is
empty afterwards. ``E_k`` and ``s_k`` keep their values, and an empty
accumulator ignores them.

Example: after one multiply-add of ``A = B = (0x4000, 0)`` at
``e_a = e_b = 0`` into an empty accumulator, ``p_r = 2^28`` at ``F' = 0``.
``n = 10``, so ``E_k = 0 - 10 + 2 = -8``, clamped to -7, and ``s_k = 7``.
The drain gives ``e_r = 0`` and ``t = 15``, and ``2^28 >> 15 = 0x2000``,
which is 0.25, the exact product.

Pipeline
--------

Each row names a register and the logic in front of it. An operation is
accepted at edge 0 and issues at edge 1 at the earliest.

=====  =====  ===========================================================
Stage  Where  Work before the register
=====  =====  ===========================================================
P      top    operand port register (operands, exponents, code, index)
T1     tile   wires from P through the feedthroughs; lane operands (on a
              multiply-add), A for the rotation path (on every update) and
              broadcast control registered
M1     tile   Booth recoding, partial products, first compression of the
              four multipliers; A swapped and negated at 17 bits for a
              rotate-add
M2     tile   final compression, complex sums, carry-propagate add, or the
              rotated A times ``2^15``; ``d = e_p - F_k``
R      tile   accumulator read, ``F'``, both shift amounts, drain shift
S      tile   alignment shifters, or the drain's shift with guard and
              sticky bits
D      tile   40-bit adds and write-back with ``F_k``; a drain rounds and
              saturates here and goes straight on to Q
L      tile   redundant sign count of the sum, registered as ``lane_count``
X1     top    minimum of the four lanes of each row
X2     top    minimum of the four rows; ``E_k`` and ``s_k`` written
Q      top    result port register (``res_valid``, ``res_exp``,
              ``res_data``)
=====  =====  ===========================================================

An update leaves the pipeline at the edge that writes its ``E_k``, and a
drain at the edge that loads its result into Q. A drain accepted at edge 0
without a hazard is in Q at edge 6, and the register file takes it at
edge 7. Behind an update of its accumulator it waits five cycles in P, is in
Q at edge 11 and is taken at edge 12.

The earlier plan gave the drain a result register of its own in D, which
put the worst case at edge 13 as seen by the register file. We removed
that register. The drain rounds and saturates from S straight into Q, and
the path gets its own budget below.

Block-exponent loop
~~~~~~~~~~~~~~~~~~~

An update of ``k`` in R logic in cycle ``c`` is in S logic in ``c+1``, D in
``c+2`` (written at edge ``c+3``) and L in ``c+3``. The counts are
registered at ``c+4``, the row minima at ``c+5`` and ``E_k`` and ``s_k``
at ``c+6``. The next operation on ``k`` can be in R logic in ``c+6``.
This works because the top drives the entry of the accumulator that is in R
in that cycle from a register loaded at edge ``c+6``, with the entry that X2
is writing bypassed in. Each column of tiles takes that entry from a copy of
the register for that column (see Floorplan). This gives the reuse rule.

Hazard rule
~~~~~~~~~~~

P issues its operation when no operation on the same accumulator issued in
the last five pipeline advances. A no-operation code issues at once, since
it touches no accumulator. The history is a five-entry shift register
of indices with valid bits that moves only when the pipeline moves, and a
bubble enters it when P does not issue. No-operation codes do not enter it
as an index. Accumulators that are reused every sixth cycle or later never
stall issue, so the array sustains one operation per cycle.

Stall
~~~~~

``core_stall`` is registered at the top (first stall register) and again at
the top and in each tile (second stall register). Every pipeline register,
the loop registers and Q included, holds at the edge after the second
register is set, two edges after ``core_stall`` is sampled. A held edge
clears ``res_valid``, so each result is presented for exactly one cycle.

``op_ready`` is a register. It is high in a cycle when the next edge does
not hold the array, the array is enabled and no clear is pending, and P
will be empty or issue at that edge. The port register's data flops load on
``op_ready`` alone, and ``op_valid`` sets only the valid bit, because a
550 ps input cannot reach a load enable spread across the strip.

Clear
~~~~~

While a clear of all accumulators is pending, P takes no new operation.
The operation already in P issues ahead of the clear, subject only to the
hazard rule and held edges, and the clear waits for it as for any operation
in T1 to X2. The clear completes at the edge that ends its first pending
cycle with no operation in P (a no-operation included) and none in T1 to
X2. Every accumulator is marked empty at that edge, and ``CONTROL`` bit 1
reads 0 from then on. That edge may be held, so a clear completes while the
array is held once P and T1 to X2 are empty. An operation in P issues only
at an unheld edge, so with one in P the clear waits for the array to resume.

Timing budgets
--------------

The compute clock has 1017 ps, of which 30 ps are setup uncertainty, and
every cell and net is derated by 5% both ways. Four stages close the
block-exponent loop (L, X1, X2 and R) and two carry results and operands
across the array. Each gets a budget at the slow corner for logic and wire
together.

=======  =============================================  ===============================  ======
Stage    From                                           To                               Budget
=======  =============================================  ===============================  ======
L        copy of the sums in the tile                   ``lane_count`` register          850 ps
X1       ``lane_count`` of the farthest tile in a row   row-minimum register             850 ps
X2       row-minimum registers                          exponent file and R entry        850 ps
R        column copy of the R entry (``ctl_shift``)     tile's R register                850 ps
drain    tile's S register, row 3                       Q register in the south strip    850 ps
operand  P register in the south strip                  T1 register, row 3               850 ps
=======  =============================================  ===============================  ======

The tile's port budgets follow from these. A crossing of one channel and
one tile's feedthrough is taken as 115 ps, and the strip's wire and a
register's clock-to-output as 60 ps. So the tile's own operands arrive at
410 ps (row 3, three crossings), and its own result and ``lane_sat`` must
leave by 587 ps after the edge (400 ps of output delay). The ``ctl_*``
inputs arrive at 300 ps, and ``lane_count`` leaves with 500 ps to spare
for X1. The issue code (``ctl_valid``, ``ctl_code``, ``ctl_acc``,
``ctl_exp``, ``ctl_stall``) reaches all 16 tiles from the sequencer's
registers over one tree, late at the far tiles and early at the near ones:
at FF in ``release-1.2-2``'s flat timing, tile (0, 0) took ``ctl_code[0]``
about 2 ps before its mean clock arrival, so the floor of 0 ps is real.
Hold repair buffers a path at the first driver whose loads include a
violation, which for an input is the port's own net, so in
``release-1.2-2`` three hold buffers (about 90 ps at SS) sat on
``ctl_code[0]`` ahead of its input buffer, for the T1 registers behind the
multiply and update gates, about 20 ps after the tile's mean at FF. They
delayed ``t1_drain``'s path too, which needed none of them (19.6 ps of
hold without), and which is setup's path at the top: the far tile (3, 3)
missed setup there by 1.0 ps. Since then, where an issue input drives both
register inputs and logic after its input buffer, the tile's flow moves
the register inputs behind a buffer of their own and holds the port's net
and the input buffer's net from repair (dont_touch), so that hold buffers
go on the registers' branches (``flow/cbfp_tile/clock.tcl``). In a trial
on ``release-1.2-2``'s placement (``tile-branch-trial``), the paths from
``ctl_code[0]``, ``ctl_code[1]``, ``ctl_code[2]`` and ``ctl_valid`` gained
89, 33, 99 and 38 ps of setup slack at SS after the tree, with every hold
path from the issue inputs at 15.2 ps or more at FF against the 15 ps
margin. The feedthroughs get about 100 ps each. ``constraints/cbfp_tile.sdc`` sets these
numbers and shows the sums.

At the top, the operand inputs arrive 410 ps after the edge at the
register file and the results must leave 460 ps before the next one.
``op_valid`` and ``core_stall`` arrive at 550 ps and ``op_ready`` must leave
by 467 ps, which is why ``op_valid`` only sets a valid bit and ``op_ready``
comes straight from a register.

Floorplan
---------

The tile's outline is fixed from the routed tile's cell area, at 57%
utilization and a width 1.05 times its height. The earlier outline of
69.12 x 64.80 um was derived from the placed cells alone. The clock tree,
the port and feedthrough buffers and the hold cells that the flow adds
afterwards took the routed tile to 65.7% (``tile-route-2``). A first build
at a trial outline of 72.144 x 68.580 um was therefore taken to global route
(run ``tile-outline-trial``, with the chains ordered by clock branch and
every input at a 60 ps transition), where it held 2,603 um2 of cells. Detailed
routing adds no cells in this flow (``tile-route-2`` held 2,754.86 um2
after both), so this is the routed area. At 57% the core needs 4,567 um2,
and with a margin of 1.08 um all round for the pins, w = 1.05 h gives
71.44 x 68.06 um.

The height is rounded to a multiple of 0.54 um, two rows, so that the core
holds whole row pairs and starts and ends on the same rail, and the width to
the 0.054 um site. The outline is 71.442 x 68.040 um (4,861 um2, 1.050:1),
with a core of 69.282 x 65.880 um in which the trial's cells stand at 57.0%.
The array's grid below sets only where each tile is placed, not its size.
The steps of 0.432 um and 2.16 um that the old outline used would miss
1.05:1 by up to 1.6%, so they now set the array's pitch alone. The tile
keeps this outline from RTL freeze on.

Every tile input but the clock is closed at a 120 ps input transition,
set in the tile's SDC, and the tile's timing views carry 120 ps as each
input pin's ``max_transition``. The top's repair therefore buffers every net
into a tile to it, and sign-off checks it there. OpenSTA takes no
``set_max_transition`` on a block's pins, which is why the limit sits in the
view. Before this, the views were written with no driver and took the setup
of the ``ctl_`` pins at a sharp slew. The last net of stage R brought
356 ps to the far tiles (``array-route-2``), so view-based slack was 80 ps
kinder than flat timing there. A budget of 60 ps was tried first, but
1,304 tile pins in the placed array stood over it. Most of them were the
operand feedthroughs from one row to the next, at 100 to 120 ps, which only
a buffer in the channel for each of 768 nets a row could bring down.

The budget is a limit, so it holds setup at its slowest edge only. Sign-off
drives every tile input with a BUFx4 as the array's repeaters do, which
brings an edge of about 7 ps, and the tile must close hold at that edge.
``tile-route-3`` closed hold at 120 ps too and missed it by 4.3 ps at FF on
eight input paths. The tile's SDC therefore sets the 120 ps for ``-max``
only, and a 5 ps edge for ``-min``, with no driver delay, which is earlier
than any repeater of the array delivers. The top's repair aims 20% under
every slew limit (``SLEW_MARGIN``), so about 96 ps at the tiles' inputs. In
``array-route-4`` repair aimed at the limit itself, and extraction left
some 30 tile inputs over it, at up to 167.5 ps.

The south edge of a tile carries 384 pins in four slots of 96, and the
north edge 288 in three. Within a slot the pins run bit by bit, operand A,
operand B and result for bits 0 to 31 of the lane, which is the register
file's order. Slot ``j`` of the north edge sits exactly above slot ``j`` of
the south edge, so a tile's north pins meet the next tile's south pins
straight across the channel on M5. The pins stand 0.144 um apart, every
third M5 track, so a slot is 13.8 um wide. The ``ctl_`` and ``lane_``
pins, the clock, the reset and scan sit on the west edge, the clock at the
same place on every tile.

The top places the tiles in R0 on a pitch of 81.216 x 77.760 um, which
leaves channels of 9.774 um between columns and 9.72 um between rows. The
pitch and the array's corner are multiples of 0.432 um in x, the common step
of the sites and the M3, M5 and M7 tracks, and of 2.16 um in y, that of the
row pairs and the M4 tracks, so every tile's pins and rows fall on the
top's grid. Lane ``4c + r`` is the tile in column ``c`` and row ``r``.
A control column of 30 um west of the array holds the sequencer, the
exponent file with its minimum tree, the AHB-Lite slave and the
synchronizers. A strip of 12 um south of the array holds the port register
P and the result register Q under their columns. The die is
347.274 x 317.520 um (110,266 um2). Each column's 384 operand and result
pins sit straight under it in the same order as the tile's south pins, and
the narrow fields (``op_code``, ``op_acc``, the
exponents, ``res_valid``, ``res_exp``) sit at the west end of the south
edge. The AHB-Lite port, the clocks, the resets, ``op_valid``,
``op_ready``, ``core_stall`` and scan enter on the west edge.

The channels carry the broadcast control east along the rows, the lane
counts back west, and the clock. Their keep-outs are soft, so registers
that global placement still leaves in a channel are moved to the strip or
the control column before the tree is built.

The R entry's tile fields (``ctl_empty``, ``ctl_shift`` and
``ctl_result_exp``) come from four copies of the entry register, one for
each column. Ahead of global placement the flow places each copy in the
channel west of its column, level with the middle of that column's
``ctl_shift`` pins. From there the farthest pin is about 117 um away. One
register in the control column for all 16 tiles took 682 ps from its clock
to tile (3, 3) in ``array-route-4``, against the 300 ps that the tiles'
``ctl_`` inputs allow, and missed setup by 106.2 ps. The copies move the
long wire to the entry's input side, stage X2, where the flow's repair
closes it (in ``array-copy-trial``, from -107.7 ps at the start of repair at
global route to met). Left to global placement, the copies of that trial
spread from the control column to the south strip. Each column's copies get
a leaf of their own off the tile tree's buffer for their column (see
Clocks). A row channel of 9.72 um has 202 tracks on M4 and 151 on M6,
against about 60 nets per row (the shared broadcast of 26 bits and each
tile's count and saturation flags).

Clocks
------

``clk`` enters mid-west. The top's tree reaches the 16 tile clock pins
through an H-tree in the channels and the top's own flops through a
register tree. Every branch is balanced to one arrival at the slow
corner, so the skew over every flop of both levels stays within 100 ps.
``hclk`` has its own small tree in the control column. Clock gates (the
kit's ICG behind ``cbfp_clock_gate``) hold idle stages and unwritten
accumulators, and their test enable is ``scan_en``.

The tree builder balances gated against free branches with chains of delay
buffers ahead of the gates, and it did so coarsely. In ``array-route-3`` the
top's flops spread from 397.6 to 503.5 ps at SS, with the result columns'
gates early and the tracking registers' late, and a scan input missed hold
on a late one. The flow therefore removes those chains after the tree is built
and balances the branches itself. A branch is the tiles' registers (the
arrival at their clock pins plus the insertion delay of the tile's view),
the free registers, or the registers of one gate. The target is the later
of the tiles' mean and the latest gated branch, since a branch can only be
delayed. Each round adds one stage ahead of the root of every branch that
is more than 9 ps early. The stage is an HB4xp67 of about 90 ps where the
branch is more than 100 ps early and a BUFx12f of about 20 ps otherwise,
so no branch gets a long chain.

One branch is set apart from the target on purpose. The X1 gate is clocked
30 ps late, since X1 captures the lane counts of the farthest tile in each
row. Until ``array-route-4`` the R entry register was also clocked 40 ps
early on a leaf of its own, for stage R to the farthest tile. Its column
copies (see Floorplan) now sit by their tiles. Each column's copies hang on
a leaf off the tile tree's buffer in its channel and are balanced to the
target like any branch.

Since release 1.2 the sequencer's issue registers (issue code, accumulator
and exponent, 12 flops behind one gate) are clocked 25 ps early. Release
1.2's tile takes ``ctl_code[2]`` at the enable of its multiply gate, whose
clock is not delayed by the tile's deeper tree: the tile's view asked for
188 ps of setup at SS there against release 1.1's 166 ps, and its insertion
delay is 13 to 17 ps longer, which moves the top's balance target later by
12 ps. With the target as before, the issue code into tiles (3, 3) and
(3, 2) missed by 55 and 50 ps at global routing (``release-1.2-1``). The
issue registers' own inputs had 86 ps of setup or more to spare, and their
hold paths take buffers after the tree. The issue registers are the port
registers of ``op_code`` and ``op_exp``: at 50 ps early
(``release-1.2-2``) they stood 54.5 ps before the port registers' mean at
sign-off, over the 50.85 ps port skew bound, and the top still read
-1.0 ps at tile (3, 3) ``ctl_code[0]``, whose view setup had grown from 61
to 105 ps with the tile's hold buffers (see the tile's port budgets above).
With those buffers off the trunk, 25 ps is taken. On ``release-1.2-2``'s
routed top, ``ctl_code[1]`` into tile (3, 3) had the least slack after
``ctl_code[0]`` (+21.9 ps at 50 ps), and the trial gave it 33 ps more, so
25 ps should leave it about 30 ps, with the registers about 30 ps before
the port registers' mean. In ``release-1.2-3`` the top's sign-off read
+8.7 ps of setup (``count_issue`` into tile (3, 3) ``ctl_valid``) and
36.6 ps of port skew, now at the X1 registers.

The tree builder can hang a few registers far from the rest of their branch,
which then arrive late or early. The result column's saturation flags in the
control column, 70 um from their leaf, are one case. Registers more than
12 ps either side of their branch's mean get a copy of their gate beside them,
with the same clock, enable and test enable, and a leaf below it, balanced
like any branch. A leaf on the gate's own net made the ICGx1 drive the long
wire, and a feed buffer at the gate left such registers a stage late
(``array-copy-trial``). In ``array-route-4`` only late registers (25 ps)
were taken, and column 0's flags stood 22 ps early at the tree and 55 ps
once routed, over the 50.85 ps of port skew. The registers on one side of
a branch's mean are split by place first (joined where two lie within
20 um), and each group gets its own copy: in ``release-1.2-2`` one copy
served column 0's early data flops in the south strip and four saturation
flags 140 um north, and its leaf drove 100 um of wire each way (83.2 ps of
clock slew at TT against 60).

The builder's own clusters can also join registers that lie apart. A
register more than 30 um from the median of its leaf's registers moves to
the leaf of the same tree and level whose registers' median is within
15 um of it. In a trial on ``release-1.2-2``'s placement (``cts-trial``),
two of the control column's empty flags hung on a leaf 80 um south (57 ps
at TT on the placement estimate); with both changes the worst clock pin
there read 24.8 ps, against 88 ps before.

At the top, a gate can sit far from its flops (the result register's
gates were up to 130 um away), and the tree builder then placed the whole
tree below it beside the gate, so each leaf buffer drove a long wire. This gave
226 ps of clock slew at SS in ``array-route-1``, against the 60 ps limit.
Each leaf buffer of the top's tree that stands more than 10 um from the
middle of its flops is therefore moved there after the tree is built.

The R entry register and its column copies are loaded by an enable on the
free clock rather than behind a gate. The copies feed their tiles' stage R
late in the cycle, and behind its gate the single register of
``array-route-1`` was clocked up to 140 ps after the top's other registers,
which cost the far tile (3, 3) 24.5 ps of setup at SS.

The top's input budgets count from the register whose clock arrives
nearest the mean arrival of ``clk``. Sign-off picks that register at the
top, where the tiles are views. Flat timing picks it among every flop of
the die, and in ``array-route-5`` its pick arrived 14.4 ps earlier at FF.
The issue register's branch, balanced at SS, arrives late at FF, so four
operand inputs into it passed hold at sign-off (+8.5 ps) and missed it by
5.9 ps flat. The balance stays as it is. Instead, the ECO stage repairs
hold at the compute inputs (operands, handshake and compute scan inputs)
as if they arrived 20 ps before their budget. It does this in its own
session only, and the constraints written with the database stay the
flow's. In ``array-eco-6`` this took 13 hold buffers on 12 compute
inputs, and flat hold at FF rose to +5.4 ps with setup at SS at +10.8 ps.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its supply
pins are on M6. The top adds M7 straps over everything, joined to the
tiles' M6 pins, and an M8 and M9 mesh fed at the bump positions. Of the 2%
static drop allowed per rail, 0.5% goes to the tile and 1.5% to the top,
because the drops of the two levels add.

The supply bumps stand on a 50 um grid from (25, 25) um, VDD and VSS
alternating like a chessboard, 21 of each, and each has a 16 um pad. No
signal routes above M7, so the M8 and M9 straps are as wide and as close as
the rules allow. They are 1.92 um wide with each net every 6 um, so a pad
covers two straps of its net. The first grid had 1.6 um straps every
21.6 um, and its spread from each bump gave 2.48% (VDD) and 4.40% (VSS) in
``array-route-1``. ``scripts/bump_sources.tcl`` writes the feed points under
each pad into the top's sign-off file, and ``make ir-total`` adds the tile's
own drop to the top's for the 2% per rail.

The rows of the top's channels stop 1.35 um from the tiles, while its
straps stop at the tiles' 1 um halo. With both at 1 um the outermost rail
of each channel had no via to the M5 straps, and the clock buffers on it
drew 2.83% of VSS drop in ``array-route-2``.

Workload power
--------------

Power is sign-off's figure on the bench's workload (1,200 operations in
1,200 cycles), whole, at the typical corner. Release 1.1 drew 134.25 mW
per array, 16 tiles of 7.782 mW and 9.737 mW in the top's own logic, and
release 1.2 must draw at most 120.8 mW. With the top's own logic as it
was, each tile may draw (120.8 - 9.737) / 16 = 6.94 mW, 10.8% less than
before. The breakdown by unit is in ``runs/power-breakdown.rst``. In the
tile the multipliers led with 28%, then the clock tree with 19%, the
alignment shifters with 15% and the accumulator file with 12%. Leakage is
0.02 mW a tile, so the work is on dynamic power.

Release 1.1 already gated every stage on its valid bit, but the workload
issues an update in almost every cycle, so those gates were open nearly
all the time. The levers below remove work that an operation does not
need, and cost in the clock tree and in oversized cells.

Held operands
~~~~~~~~~~~~~

About 870 of the workload's operations ignore B (745 rotate-adds and the
drains). A rotate-add used to go through the multipliers with B forced to
``-2^15`` in one component, so the multipliers' inputs changed on nearly
every cycle. Now the multipliers' operand registers at T1 load only on a
multiply-add, and a rotate-add takes a path of its own. T1 registers A
for it on every update, M1 swaps the components for ``±j`` and negates them
at 17 bits where the rotation asks, and M2 takes the rotated A times
``2^15`` in place of the complex product. The multipliers, their M1
registers and the product sums then hold their last multiply-add through
rotate-adds and drains, and their outputs are simply not selected. The
mux adds no delay of note at M2, which had about 300 ps of slack.

The registered opcode decides the operand load, and it arrives at the
tile within the 0.3 ns input budget of ``ctl_code``. The issue code into
tile (3, 3) is also the array's tightest path (+5.0 ps in release 1.1), so
the tile adds as little as it can behind ``ctl_code``. The first version
swapped A at T1 under a clock gate of its own, which put ``ctl_code[0]`` on
32 selects and raised the tile's setup at that pin from 61 to 203 ps, and
at ``ctl_code[2]`` from 166 to 205 ps. The swap now sits at M1 behind a
registered select, and the rotation path's T1 register shares the update
gate. B cannot be held earlier.
P loads its data on ``op_ready`` alone, because ``op_code`` arrives 410 ps
into the cycle and could not reach a load enable spread along the strip
(see Stall). B therefore still crosses the strip and the feedthroughs on
every operation, which the breakdown puts at 4.04 mW per array.

Two parts cannot hold. A drain needs the stored-side shifter of the
alignment unit for its renormalizing shift, and the rounding path reads the
adder's input, so neither unit idles on an update or a drain.

The rotation path costs 68 flops and about 56 um2 of cells after
synthesis, which the tree and sizing below more than give back. At the
clock tree the tile's workload power fell from 7.763 to 6.149 mW with
the release's tree (``tile-lever-trials``).

Clock tree
~~~~~~~~~~

Release 1.1's tile tree had 272 BUFx16f buffers, which drew 1.42 of the
tile's 1.49 mW of clock power, with 9 to 13 flops on most leaves. The tile
now builds its tree from BUFx4 and BUFx6f with a BUFx10 root on each net,
and without the builder's dummy loads. The tree then draws 0.88 mW, and
the flops arrive over 38.7 ps at SS against 24.7 ps with the old tree.
BUFx6f roots gave 78 ps of slew at the branch inputs, and BUFx16f roots
50 ps behind the ICGx1 gates. The R entry register and its column copies
stay on the top's free clock with an enable, and the top's leaf buffers
stay at the middle of their flops (see Clocks).

Sizing
~~~~~~

After the tree, the tile's cells with slack to spare are downsized or
moved to RVT (``repair_timing -recover_power``), and the paths that this
takes below a floor of +30 ps are repaired back to it. The recovery works
by slack alone and cannot take high-activity nets first. The gates and
buffers on paths from the tile's inputs, and every cell on paths to its
outputs, keep their sizes through the recovery and the repair to the floor.
The registers behind the inputs stay free, since ``scan_en`` reaches all of
them. When the repair to the floor could work on the feedthroughs too, it
gave them a faster SLVT buffer, hold repair slowed that with a BUFx2, and
13 of them missed setup by up to 2.8 ps at sign-off (``tile-route-5``). The tile's port
budgets are estimates from the floorplan, and the array closed its tightest
paths (the issue code into tile (3, 3), +5.0 ps in release 1.1) against
the tile's real timing. Unrestricted, the recovery used 119 ps of the
tile's slack on ``ctl_code`` and 224 ps on ``ctl_shift``, and a trial of
the top then missed setup by 127 ps at the tile pins
(``runs/tile-lever-trials.rst``). On the tile's own paths it took the tile
from 5.674 to 5.512 mW at the tree and freed 0.40 points of utilization,
with SLVT at 1.9% of cells, before the restriction. The top keeps its
release 1.1 sizing and tree, save the issue registers' offset (see Clocks),
since the goal is met in the tiles.

Recovery sizes on global routing's estimate, and routing can leave a net a
few picoseconds over the 320 ps slew limit: in the first routed tile of
``release-1.2-1`` the Q inverter of ``m2_acc[2]`` (INVx1, RVT) drove 14
pins of the accumulator file at up to 328.9 ps. The tile's final stage
therefore reads the final report's extraction, swaps the driver of every
net with a pin within 10 ps of its limit from RVT to LVT, whose outline,
pins and wiring are the same, and makes the report and the GDS again
(``flow/cbfp_tile/slew_eco.tcl``). It fails where such a driver is LVT or
SLVT already, or a pin stays over the limit. There it swapped that one
inverter, and the tile's timing views came out byte for byte the same.

Placement
~~~~~~~~~

The tile's upper east part stays empty. The placer spreads cells at a
target density of 0.65 against a utilization of 57%, and puts the spare
space where no pins pull. The pins sit on the south and north edges and at
mid-height on the west, and none on the east, so the space gathers there.
Filling it would move cells away from the south-to-north data path and
lengthen the operand and product nets, so the settings stay as they are.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a later metal-only ECO. They are placed
after global placement, with inputs tied low through a TIELO cell of the
group and outputs open, and are dont_touch except the flop, which the tree
builder must be free to see. The tile has 12 groups on a 4 by 3 grid, about
one to 20 x 20 um. Two kinds of about 1 um2 alternate like a chessboard,
since a group of every cell would take 1.7 um2 and 12 of them 0.45 points
of the utilization band. One kind has a flop, a BUFx16f (60 loads of
0.6 fF within 60 ps of slew at SS), an inverter, a BUFx2, a NAND2 and an
AO21. The other has an INVx4, a BUFx2, NAND2, NOR2, AND2, OR2, AO21, AOI22,
OAI22 and AO32, which covers the gates that the counter clear ECO needed.
The top has a group of every cell, with NAND3 and AND2x4 added, every
25 um along the control column and the south strip, and one more in a
25 um stretch for each 100 registers there, so they gather beside the bus
registers, the counters and the sequencer (41 groups of 2.13 um2,
``runs/spare-cells.rst``).
Every spare is named ``spare_gNN_`` after its group. The scan stitcher,
the chain description, the scan shift simulation, the floorplan and scan
check and the skew scripts pass over that prefix, since a spare flop has
its clock, data and scan pins tied low until an ECO uses it. Each of them
still fails on an unchained functional flop.

Scan
----

Every flop is a scan flop (the kit's ``SDFH`` cells, which have only an
inverted output, so a chain inverts at every stage). A tile has four
chains, stitched by location in its layout. The top chains the four tiles
of a column for each chain index in its RTL (``scan_in[4c+i]`` through rows
0 to 3 to ``scan_out[4c+i]``), since a hardened tile can only be joined at
its pins. The top's own compute flops form four more chains
(``scan_in[19:16]``) and its fabric flops one chain (``scan_in[20]``), so no
chain mixes clocks. Scan shift runs at 200 MHz on both clocks.

In shift mode every port has 2 ns of the 5 ns period outside the block. In
functional mode the chains carry no data, so the compute chains' ends keep
a bound with a token 10 ps outside. A chain of tiles runs from the west
edge to row 0 of its column and back from row 3, and its wire takes most
of a cycle. The fabric chain has the bus's 1 ns.

Four-state reset check
----------------------

``make four-state`` simulates the RTL under Icarus with every flop starting
at X, holds both resets for their minimum length and releases them
together and each alone. ``op_ready``, ``res_valid``, ``hreadyout`` and
``hresp`` must never be X or Z from the third edge of their clock. Note
that Icarus takes the else branch of an if whose condition is X, matches no
case item on an X selector and skips a write to an X index, so an unknown
that should spread through such a statement into a control register can be
lost before it reaches an output. The testbench therefore also checks the
control registers and the conditions, selectors and indices of their if
and case statements (``advance``, ``clear_done``, ``start``, ``cancel``,
``control_write``, the slave's state and decode) in every cycle from the
third edge of each clock on, whenever that domain is out of reset. The
sequence is short and does not reach a clear of all accumulators.

RTL freeze
----------

The RTL of both levels is frozen from commit d095810 on, and with it the
tile's pin order. The tile's outline was fixed after the freeze at
71.442 x 68.040 um, from the routed cell area (see Floorplan), since the
first outline left the routed tile at 65.7%. The last change before the
freeze took the R entry register off its clock gate, for the setup of
stage R at the far tiles (see Clocks). Any later RTL change needs
a reason from a report, a review finding or a failing test, and its own
line in the run records.

One change followed, for a failing path. Stage R missed setup by
106.2 ps at SS in ``array-route-4`` (``entry_shift[0]`` to tile (3, 3)
``ctl_shift[0]``, 27 endpoints), so the entry register's tile fields got a
copy for each column (``rtl/cbfp_exponent.sv``, ``g_column``). The copies
load the same value at the same edge as the register did, so no cycle of
the design moves, and ``make function`` passed on the change.

Release 1.3 changes ``cbfp_handshake`` and ``cbfp_sequencer`` in the
control column, for two tests that failed on release 1.2: a read ending
as ``rst_n`` falls, and a drain taken just before a clear lands
(``runs/release-1.3.rst``). The tile's RTL is release 1.2's.

Counter clear ECO
-----------------

Register revision 0x02 lets software zero the five event counters without
stopping the array. A write to any counter sets all five to 0 at one
``clk`` edge, and ``ID`` reads revision 0x02. The interface gives the
register map and what happens where the clear meets other requests. In
revision 0x01 a write to a counter was dropped with OKAY, and the counters
could be zeroed only by a compute reset, which also empties the array and
clears the enable bit.

The change is made as an ECO on release 1.0's routed top, so that the tile
stays as released and the top changes only where its function does.
``rtl/``, ``tb/``, the flow scripts and the constraints stay as in release
1.0, and ``make`` still builds release 1.0. The change lives in
``eco/counter_clear/rtl.patch`` and ``eco/counter_clear/tb.patch``, which
``make counter-clear-sources`` applies to a copy under
``build/counter_clear``. In the patched RTL, ``cbfp_ahb`` lets a counter
write cross and returns revision 0x02, and ``cbfp_registers`` decodes the
crossed write into one clear that zeroes the counters and opens their clock
gates.

We synthesize the patched top with the release's settings (flow variant
``counter_clear``), and that netlist is the reference for the equivalence
check at sign-off. ``flow/cbfp_array/counter_clear.tcl`` then edits release
1.0's routed database, which is the final database of the ``eco`` variant,
at these patch points only:

- the reset term ahead of the counters' D inputs
- the enable terms of the five counter clock gates
- the two revision bits ahead of ``hrdata``
- the crossing decode in ``cbfp_ahb``

No flop is added or removed, so the scan chains stay as released. Synthesis
names a flop by its inferred type, which changes with its reset or enable
term. Registers are therefore paired between the two netlists by name with
the cell-type suffix (such as ``$_SDFF_PN0_``) stripped. Unchanged cells
are locked while the new gates are placed among the cells they connect to.
Only the changed nets are routed again, together with any net whose M1 or
M2 wiring runs over a new cell, and every other net is held as it was.

The edit is smaller than the plan's gate at every counter D pin. In the
routed top each counter bit and each counter gate's enable takes the
synchronous reset at a gate that drives nothing but that bit's or enable's
own logic, so the stage masks those reset pins with the clear, five
masking gates for 166 pins. The revision bits need no new gate, because
the OR gate that sets bit 8 on an ID read and the AND gate that clears bit
9 simply swap their flops and data inputs. With the decode of the clear
and of the counter words in the slave, the change adds 11 gates. A reset
pin on a gate that other logic shares would clear that logic too, so the
stage stops if it finds one.

The held wiring stands in the router as obstructions of the same shapes,
the cuts of its vias included. With the metal alone, the first trial left
one V3 cut spacing item between a new and a held via that only sign-off's
routing check saw (``runs/counter-clear-1.rst``).

The changed top signs off under ``signoff/cbfp_array_counter_clear.toml``
(name ``cbfp_array-counter_clear``). It has the same limits as the released
top and a ``[frozen]`` table that starts from release 1.0's final database
and keeps its ports, pins, pin order, outline, clock tree and placement.
