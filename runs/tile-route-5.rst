tile-route-5: release 1.2's tile, routed and put through sign-off
===================================================================

The first routed tile of release 1.2, built in the working build at eight
threads with the levers of ``runs/tile-lever-trials.rst``: the rotation
path with its A loaded under the update gate and swapped at M1, the BUFx4
and BUFx6f tree under BUFx10 roots without dummy loads, power recovery
after the tree with the port paths held, and 12 spare groups. The flow
inputs are those of commit 3ed8cfb, and ``make signoff`` took the tile into
``signoff run signoff/cbfp_tile.toml``. Detailed routing ended with 0
violations.

Power
-----

Sign-off's power check passed and the instances of ``power/instances.tsv``
add up to 5.707 mW on the workload (internal 3.192, switching 2.501,
leakage 0.013 mW), against release 1.1's 7.782 mW, 26.7% less, and under
the tile's budget of 6.94 mW. With the top's own logic at release 1.1's
9.737 mW, 16 such tiles would put the array near 101.0 mW, against the
goal of 120.8 mW. The top has not been built on this tile, so that figure
is an estimate.

By unit (``python3 scripts/power_breakdown.py build/signoff/cbfp_tile``),
the multipliers fell from 2.202 to 0.839 mW, the clock tree from 1.493 to
0.862 mW and the product sums from 0.525 to 0.325 mW, and the rotation path
costs 0.157 mW. The feedthroughs rose by about 0.03 mW each with the hold
buffers below::

    ================================  ======  ===========  ============  ==========  ========  =======
    Unit                              Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
    ================================  ======  ===========  ============  ==========  ========  =======
    alignment (to R and S)             2,817        0.668         0.501      0.0010     1.170     20.5
    accumulator file and read port     3,082        0.617         0.280      0.0010     0.898     15.7
    clock tree                           346        0.496         0.364      0.0011     0.862     15.1
    multipliers (to M1)                7,228        0.429         0.406      0.0045     0.839     14.7
    adders and drain rounding (to D)   1,217        0.279         0.345      0.0006     0.624     10.9
    product sum (M1 to M2)             1,558        0.200         0.124      0.0007     0.325      5.7
    feedthroughs, results                168        0.067         0.105      0.0014     0.174      3.1
    operand registers (T1)               425        0.123         0.048      0.0001     0.172      3.0
    feedthroughs, operand A              145        0.062         0.106      0.0013     0.169      3.0
    feedthroughs, operand B              118        0.057         0.106      0.0013     0.164      2.9
    rotation path (T1 to M2)             245        0.116         0.041      0.0001     0.157      2.7
    sign count (L)                       443        0.040         0.062      0.0001     0.102      1.8
    scan and reset                       439        0.023         0.011      0.0002     0.033      0.6
    stall and stage valid bits            33        0.016         0.001      0.0000     0.017      0.3
    other (drives no endpoint)           108        0.000         0.000      0.0000     0.000      0.0
    total                             18,372        3.192         2.501      0.0134     5.707    100.0
    ================================  ======  ===========  ============  ==========  ========  =======

Hold slack was +15.1 ps at FF and the static drop 0.21%.

What failed
-----------

Three targets missed, each with its cause found in the reports.

``electrical`` failed on the slew of 259 pins, up to 1.337 ns against
0.32 ns, all in the multipliers ``real_real`` and ``imag_real``. Both take
a constant 0 on ``negate``, and synthesis keeps the multiplier's boundary,
so one TIELO cell (``real_real/_0677__6``) drove the XNOR of 136 pins
inside each. The multiplier now has a parameter ``CAN_NEGATE``, 0 in those
two instances, so the constant folds inside the module.

``slack`` failed on 13 feedthrough paths by 13.0 ps in all, the worst
``south_b[71]`` to ``north_b[39]`` at -2.8 ps at SS::

     1    4.6414    0.0174    0.0277    0.5908 v feedthrough_buffer_128/Y (BUFx4f_ASAP7_75t_SL)
     1    6.6719    0.0435    0.0507    0.6415 v hold3272/Y (BUFx2_ASAP7_75t_R)

The repair to the 30 ps floor after the recovery had moved the
feedthroughs from +13.6 ps to +30 ps with an SLVT BUFx4f, whose short
delay then fell under the 15 ps hold margin at global routing, where hold
repair added a BUFx2. Release 1.1's feedthrough was one BUFx4 at +18.7 ps.
The port paths now stay held through the repair to the floor as well.

The tile's utilization is 58.0% with the spares counted
(``scripts/check_floorplan.tcl``: ``FAIL: utilization 58.0% against 57%
within half a point``), over the 57.5% bound. Against release 1.1's routed
tile (2,615.0 um2, 57.3%) the cells are 34.3 um2 more:

=====================  ===========  ============  =======
Cells, um2             Release 1.1  tile-route-5  Change
=====================  ===========  ============  =======
flops and gates        817.2        843.2         +26.0
logic                  1,544.5      1,582.0       +37.5
clock tree             103.6        51.0          -52.7
hold buffers           57.3         60.8          +3.5
other buffers          71.0         78.6          +7.6
spares                 0            12.4          +12.4
taps                   21.4         21.4          0
total                  2,615.0      2,649.3       +34.3
=====================  ===========  ============  =======

The rotation path takes most of the growth (68 flops, the M1 swap and
negation and the M2 mux), and the spares another 12.4 um2. The smaller
tree gives 52.7 um2 back. The held feedthroughs will take back a few um2,
and the rest is open.

Not run on this tile: the project's own checks (scan shift, flat timing,
skew, IR over both levels), since the top was not built on it.
