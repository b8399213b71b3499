handoff-5: views of the clean checkout's signed-off databases
=============================================================

``make handoff HANDOFF_BUILD=`` at commit f5e09f7 wrote the views of both
levels from the databases of ``array-route-7``, the clean checkout's
``make signoff`` in which both levels gave SIGNOFF PASS. It ran in a clone
of its own whose build folder was that run's, beside the run's project
checks::

    Combinational arcs: 1152 tables over input transitions of 5 and 120 ps
    HANDOFF READBACK PASS: 52 checks

The read-back table equals ``handoff-4``'s line for line, as the
databases are the same (the tile's byte for byte, the top's by its DEF).
The sixteen OpenSTA figures from each level's netlist, SPEF and SDC equal
its routed database's:

==========  =====  ======  =============  =============
Level       Mode   Corner  Setup (ps)     Hold (ps)
==========  =====  ======  =============  =============
cbfp_tile   func   SS      +10.70         +29.91
cbfp_tile   func   FF      +39.73         +10.46
cbfp_tile   shift  SS      +880.69        +29.91
cbfp_tile   shift  FF      +909.73        +15.53
cbfp_array  func   SS      +5.01          +31.65
cbfp_array  func   FF      +219.13        +5.38
cbfp_array  shift  SS      +445.16        +32.34
cbfp_array  shift  FF      +470.72        +4.90
==========  =====  ======  =============  =============

The tile's SS view reproduces its netlist's port timing within 3.4 ps at
every judged port, the feedthroughs' earliest arrivals included (+0.87 to
+2.58 ps). The register outputs' earliest arrivals stay notes, since the
view keeps their latest path only.
