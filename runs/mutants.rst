Mutants that survive
====================

``make function`` draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 of 30 and 14 of 20. The last run
(``signoff run signoff/cbfp_array.toml --only lock,design,bench,mutants``)
passed with these figures:

=======  ========  ======  ========
Draw     Caught    Needed  Survived
=======  ========  ======  ========
all      28 of 30  26      2
control  16 of 20  14      4
=======  ========  ======  ========

Six survive, the same six as in the run before. Each was read against the
bench, which has no test that can tell it apart, so each is listed here
with the reason.

=====  ==========================================================  ==================================================
Draw   Mutant                                                      Why no test catches it
=====  ==========================================================  ==================================================
5      clock of one accumulator's gate inverted                    The entry is written half a cycle early with the
                                                                   same value. The hazard rule keeps every read of it
                                                                   at least five cycles away, so only timing shows it.
10     bit 6 of the drain's overflow mask in lane 13, imaginary    No drain at ``t = -13`` to ``-10``, the only
       component (``stored_amount <= i + 14`` at ``i = 6``, 20     drains where the mutant differs, can hold bit 6
       made 16)                                                    apart from the sign. See below.
94     tile's reset of its stage valid bits stuck off              The top marks every accumulator empty in reset and
                                                                   ignores counts of operations it does not track, so
                                                                   writes by stale tile stages are never read.
99     fabric side's request not cleared by ``hresetn``            The minimum reset length covers a handshake round
                                                                   trip, so the old request has ended before the
                                                                   reset does.
103,   a drain or no-op taken as an update inside the tile         The top never issues a no-op to the tiles, and a
109                                                                drain marks its accumulator empty in the same
                                                                   stage, so the extra write is never read.
=====  ==========================================================  ==================================================

Draw 10
-------

Sign-off's note gives bit 2 of the five-bit constant of a ``$le`` in
``align_imag.above_result`` of tile (3, 1). In the run's
``mutants/mutated.v`` that constant is ``5'b10100``, the compare for stored
bit 6, so the mutant stops counting bit 6 for overflow at stored amounts 17
to 20. A drain has those amounts at ``t = -13`` to ``-10``, and an update's
overflow bit never reaches the result register.

No input reaches it, because every component holds its sign in bits 38 down
to ``t + 15`` at any drain with ``t`` below -1. Above ``E_k = 8`` the
result exponent is 15 and ``t = 30 - F_k``, which is at least -1, so these
drains all have ``E_k`` of 8 or less. There ``E_k = F_k - n_min + 2`` and
``t = E_k + 22 - F_k = 24 - n_min``, so every component has at least
``24 - t`` redundant sign bits. At the lower clamp (``E_k = -7``, so
``t = 15 - F_k``) ``n_min`` is at least ``F_k + 10 = 25 - t``. At
``t = -10`` nothing above bit 4 differs from the sign, and the overflow term
is 0 with the mutant or without it.

Draw 10 first survived the original vectors, whose drains never put a
single bit just above the quotient window. That led to the boundary sweep in
``extremes``, which puts such bits there at every ``t`` from -1 to 22.

Counter clear ECO
-----------------

``counter-clear-2`` drew its mutants on the patched RTL
(``signoff run signoff/cbfp_array_counter_clear.toml``, the same draw as
``make counter-clear-function``) and passed with 27 of 30 and 17 of 20.
Five of the six survivors are release 1.0's above, in unchanged code (5,
99, 103, 94, and 11, which is draw 10's constant in ``align_imag`` of the
same tile). The sixth is in the new logic.

=====  ==========================================================  ==================================================
Draw   Mutant                                                      Why no test catches it
=====  ==========================================================  ==================================================
9      ``counter_clear`` stuck at 1 in SATURATED's gate enable     The gate then opens every cycle. The counter adds
       (``counting[i] || counter_clear``)                          an increment that is 0 whenever it does not count,
                                                                   so its value never differs, and only power shows
                                                                   the mutant.
=====  ==========================================================  ==================================================

Release 1.2
-----------

Release 1.2's RTL adds the rotation path and the operand hold in the tile,
and the bench gains the directed runs of ``tb/cbfp_operand_hold_tb.sv`` as
an extra bench (``test=rotate``, ``test=stall``, ``test=reset``). The draws
of the last runs were:

=============================================================  ========  =========  ==========
Run                                                            Draw      Caught     Needed
=============================================================  ========  =========  ==========
``make function`` at the top (``signoff/cbfp_array.toml``)      all       27 of 30   26
\                                                              control   17 of 20   14
``signoff/cbfp_tile.toml``, design, bench, coverage, mutants   all       30 of 30   26
\                                                              control   18 of 20   14
=============================================================  ========  =========  ==========

The top's six survivors are release 1.1's, in code that release 1.2 left
as it was: draws 6 (an accumulator gate's clock inverted, as 5 above), 9
(SATURATED's gate held open), 11 (the constant of draw 10 above), 95 (a
tile's reset of its stage valid bits, as 94), 100 (the fabric request and
``hresetn``, as 99) and 104 (a drain or no-op taken as an update, as 103).
The tile's two survivors are of the same kinds, 93 (``r_drain`` stuck at
1, which only opens stage S's gate on idle cycles) and 96 (the reset of
``r_update``). In the tile's draw every mutant on the new logic was caught:
``t1_rotate`` stuck at 0, ``m1_rotate`` inverted, the M2 mux's select stuck
at 1 and three terms of the multiply-add load enable.

Draw 9 was read again for a better test, and none can exist at the ports.
The counter adds ``increment``, which is 0 whenever the counter does not
count, so with its gate held open it loads the value it holds, in every
cycle, in reset and on a clear alike. Only the clock pin's power differs.
The same holds for a mutant that opens the new operand gates on a
rotate-add or a drain: the multipliers then recompute a product that no
mux selects. ``tb/cbfp_operand_hold_tb.sv`` was run on such a change
(the T1 operand registers loaded on every update) and passed, as expected.
Sign-off's proof replaces such a mutant only when it ends within its time.

Release 1.3
-----------

Release 1.3 changes ``cbfp_handshake`` and ``cbfp_sequencer``, and the top's
bench gains ``tb/cbfp_reset_read_tb.sv`` as an extra bench
(``test=reset_read``, ``test=clear_drain``). ``make function`` at cc9aa97,
in ``make ci`` from a fresh clone, caught 27 of 30 and 17 of 20. The six
survivors are the kinds above, in code that release 1.3 leaves as it was:
draws 6 (an accumulator gate's clock inverted), 9 (SATURATED's gate held
open), 11 (draw 10's constant in ``align_imag`` of tile (3, 1)), 95 (a
tile's reset of its stage valid bits), 99 (the fabric request and
``hresetn``) and 105 (a drain or no-op taken as an update). The draw put
three control mutants in the two changed modules, and the bench caught all
three:
``issue_allowed`` inverted in ``take_allowed`` (``test=ahb``),
``pipeline_busy`` stuck at 0 in ``clear_done`` (``test=clear``) and
``acknowledge`` stuck at 1 (``test=ahb``).
