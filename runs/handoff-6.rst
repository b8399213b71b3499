handoff-6: views of the changed top
===================================

``make handoff`` at commit 62efe85 wrote the views of the released tile
and of the top after the counter clear ECO (``counter-clear-2``'s
database) in the working build, in 19 minutes. The release's abstract and pin order were
written from release 1.0's final database in the same run and compared
byte for byte::

    cbfp_array.lef equals release 1.0's
    cbfp_array.pins equals release 1.0's
    HANDOFF READBACK PASS: 52 checks

The tile's figures equal ``handoff-5``'s. The top's, from its netlist,
SPEF and SDC in OpenSTA, against release 1.0's:

==========  =====  ======  ===============  ==============  ===============  ==============
Level       Mode   Corner  Setup (ps), 1.0  Hold (ps), 1.0  Setup (ps), ECO  Hold (ps), ECO
==========  =====  ======  ===============  ==============  ===============  ==============
cbfp_array  func   SS      +5.01            +31.65          +5.01            +31.65
cbfp_array  func   FF      +219.13          +5.38           +219.13          +5.33
cbfp_array  shift  SS      +445.16          +32.34          +331.76          +32.32
cbfp_array  shift  FF      +470.72          +4.90           +470.71          +4.89
==========  =====  ======  ===============  ==============  ===============  ==============

The shift-mode setup figure at SS is the only one that moved by more than
a picosecond. In shift mode both clocks run at 5 ns, and the new path from
the fabric's held access registers through the clear decode to the
counters' D pins is timed under the crossing's 1,017 ps bound, which it
meets with 331.8 ps to spare. The smallest margin is still shift-mode hold
at FF, +4.9 ps.
