Mutants that survive
====================

``make function`` draws 30 mutants over all modules and 20 more in control
logic, and the bench catches enough of both to pass (26 of 30 and 14 of
20 needed). Six survive in the current draw. We looked at each and found
no test that can tell it apart, so each is listed here with the reason.

=====  ==========================================================  ==================================================
Draw   Mutant                                                      Why no test catches it
=====  ==========================================================  ==================================================
5      clock of one accumulator's gate inverted                    The entry is written half a cycle early with the
                                                                   same value. The hazard rule keeps every read of it
                                                                   at least five cycles away, so only timing shows it.
10     one bit of the drain's overflow mask moved by four places   The boundary sweep in ``extremes`` catches such a
       (``stored_amount <= i + 14``)                               move at every reachable position. The one left
                                                                   is most likely bit 1, which counts only at
                                                                   ``t = -15``, where every lane holds 0 or -1.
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

Draw 10 first survived the original vectors, whose drains never put a
single bit just above the quotient window; that led to the boundary sweep.
