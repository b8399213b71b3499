Release 1.3
===========

Release 1.3 mends two faults of the top's control column and lays out the
top again. The tile's RTL, flow and constraints are release 1.2's. This
record gives each fault, the test that shows it, the runs that built and
judged the release, and what stays open.

Faults and tests
----------------

Read ended by ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

In ``cbfp_handshake`` the compute side started an access on ``request_seen
&& !acknowledge``. When ``rst_n`` fell while the compute side's acknowledge
was crossing, the compute reset cleared ``acknowledge`` while the fabric's
request was still high, so ``access`` rose again and ``response_data`` was
loaded from registers in reset. The fabric sees the reset only at the
second ``hclk`` edge after the fall, so it still ended the data phase OKAY
and loaded ``hrdata`` from that bus. In zero-delay simulation the read
returned the reset value; on silicon the bus changes at a ``clk`` edge
within picoseconds of the ``hclk`` edge that loads ``hrdata``.

``access`` is now qualified by ``compute_reset_n``, so ``response_data``
stays held until the fabric has dropped its request, and the crossing
entry for ``handshake.response_data`` in ``signoff/cbfp_array.toml`` says
so. ``test=reset_read`` (``tb/cbfp_reset_read_tb.sv``) reads ``CONTROL``
(0x1) and ``ISSUED`` (12) at four ``hclk`` phases against ``clk``
(0, 254, 508 and 762 ps), with ``rst_n`` falling in 100 ps steps across
the whole data phase, 960 trials in all:

==============  ==============================================  ==========================
RTL             Result                                          Failing trials
==============  ==============================================  ==========================
release 1.2     FAIL: 480 OKAY, 480 ERROR                        40 OKAY with the reset value
release 1.3     PASS: 480 OKAY, 480 ERROR                        none
==============  ==============================================  ==========================

On release 1.2 the failing falls lay 6.05 to 6.85 ns after the read's
address phase, at every phase (1, 9, 6 and 4 fall positions per register
at 0, 254, 508 and 762 ps)::

    ERROR at 4920.551 ns, clk edge 4838: hclk phase 0 ps, rst_n 6.050 ns after H0:
    CONTROL read ended OKAY with 0x00000000, expected 0x00000001 or ERROR

The locked ``test=reset_cross`` sweeps the fall over ``clk`` offsets at one
``hclk`` phase and passes on both.

Drain before a clear
~~~~~~~~~~~~~~~~~~~~

In ``cbfp_sequencer``, ``issue_allowed = !next_clear && !stall_first``
kept the operation in P back for as long as a clear was pending, and the
clear waited until T1 to X2 were empty, so a drain taken just before a
clear paid the clear's wait and then its own six stages. With multiply-adds
of accumulators 0 to 15 at edges -16 to -1, a drain of accumulator 0 at
edge 0 and the clear pending from edge 2, the drain issued at edge 10 and
reached the register file at edge 16, against a bound of 12 (edge 7
without the clear).

A pending clear now only stops P from taking new operations. The operation
already in P issues as the hazard rule and the stall allow, and the clear
completes at the edge that ends its first pending cycle with P and T1 to X2
empty (``doc/specification.rst``, Clear). The bench is the locked copy,
whose ``test=clear`` keeps the drain latency bound on, and
``test=clear_drain`` sweeps a clear in 250 ps steps over a drain taken after
sixteen multiply-adds: plain, behind a hazard wait and on a held array
(492 trials), each result within 12 unheld edges and its value checked
against the order.

==============  ========================================  ==============================================
RTL             ``test=clear`` (locked bench)             ``test=clear_drain``
==============  ========================================  ==============================================
release 1.2     FAIL, 4 errors                            FAIL, 115 results 16 unheld edges after the
                                                          take (4 plain, 25 hazard, 86 held)
release 1.3     PASS                                      PASS, every result 7 to 12 unheld edges on
==============  ========================================  ==============================================

::

    drain 205 taken at clk edge 881 gave its result after 16 unheld edges, outside 7 to 12

Both benches ran under ``signoff run signoff/cbfp_array.toml --only
bench`` (15 of 15 items on release 1.3's RTL, 14 of 15 on release 1.2's)
and, for the extra bench, which signoff runs only under coverage and
mutants, under a scratch configuration that names it as the bench.
