power-breakdown: release 1.1 before any change
==============================================

Release 1.1 draws 134.25 mW per array on the bench's workload at the
typical corner. Before any change for release 1.2 we broke that figure down
by unit at both levels, so that each lever can name the rows it attacks.
The inputs are the final databases of ``counter-clear-3``, the clean
``make signoff`` at ad212a3: the tile's, and the changed top's
(``cbfp_array-counter_clear``). For each level we read the final netlist
and sign-off's ``power/instances.tsv``, which gives every instance's
internal, switching and leakage power on the run ``workload``, whole, at TT
with the workload's activity. The tables below are the output of::

    python3 scripts/power_breakdown.py build/signoff/cbfp_tile build/signoff/cbfp_array-counter_clear

The working build's sign-off folders were read. Their final netlists and
instance reports are byte for byte those of ``counter-clear-3``, and the
script gives the same tables on ``counter-clear-3``'s own folders.

Sign-off figures
----------------

The top's figures other than ``power_mw`` and ``macro_power_mw`` cover its
own logic alone. The 16 tiles enter the top at the tile's own figure
(16 x 7.782 = 124.518 mW), as the top's report notes: "each cbfp_tile
counts with the 7.782 mW of its own run".

==========================  ===========  ============================
Figure (mW, ns)             cbfp_tile    cbfp_array-counter_clear
==========================  ===========  ============================
``power_mw``                7.782        134.254
``macro_power_mw``          0            124.518
``internal_power_mw``       4.380        6.087
``switching_power_mw``      3.383        3.628
``leakage_power_mw``        0.019        0.022
``clock_power_mw``          1.493        3.489
``sequential_power_mw``     1.785        2.756
``combinational_power_mw``  4.504        3.492
``workload_ns``             1,422.783    1,422.783
==========================  ===========  ============================

Sign-off notes for both levels that "activity comes from a run without
cell delays, so glitch power is left out", so these figures, and every
row below, count no glitches.

How cells are assigned
----------------------

A register goes to its unit by its RTL name, from one table at the top of
the script. A register that matches no row, or more than one, stops the
script. Every other cell goes with the registers and ports that its output
reaches, walking forward through combinational cells to the first register
D pin, clock gate enable, output port or tile input pin. Logic in front of
a register therefore counts with that register's unit. Paths into scan
inputs (the chains' hold buffers among them) count as scan. Buffers,
inverters and gates on the clock nets form the clock tree. A cell that
reaches several units goes to the unit with the most endpoints. That
applies to 47 cells (0.030 mW) in the tile and 131 (0.080 mW) at the top,
so the choice moves no row by more than 0.08 mW.

Three consequences are worth knowing when reading the rows. The flops have
only an inverted output (``SDFH``), so the inverter behind each register
counts with the logic that it feeds. The accumulator file's write data
comes straight from the adders, so it counts as write-back in the adders'
row, and the frame read port lands in the product sum, whose M2 registers
are the only ones it feeds. At the top, the nets from tile to tile carry
no cells, and the "feedthroughs between tiles" row holds only the 896 tie
cells of the empty slots above row 0.

The instances add up to ``power_mw`` exactly at the tile and to
``power_mw`` minus ``macro_power_mw`` at the top. The script checks this
to 0.5%, and it also checks its flops, clock cells and combinational cells
against sign-off's ``sequential_``, ``clock_`` and
``combinational_power_mw``, which they match to the thousandth of a mW.

cbfp_tile
---------

================================  ======  ===========  ============  ==========  ========  =======
Unit                              Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
================================  ======  ===========  ============  ==========  ========  =======
multipliers (to M1)                7,229        1.158         1.037      0.0067     2.202     28.3
clock tree                           474        0.923         0.567      0.0032     1.493     19.2
alignment (to R and S)             2,795        0.664         0.486      0.0015     1.151     14.8
accumulator file and read port     3,077        0.678         0.287      0.0049     0.970     12.5
adders and drain rounding (to D)   1,205        0.283         0.346      0.0006     0.630      8.1
product sum (M1 to M2)             1,456        0.294         0.230      0.0010     0.525      6.7
operand registers (T1)               461        0.177         0.054      0.0003     0.231      3.0
feedthroughs, operand A               96        0.040         0.102      0.0001     0.142      1.8
feedthroughs, operand B               96        0.040         0.101      0.0001     0.141      1.8
feedthroughs, results                 96        0.040         0.095      0.0001     0.135      1.7
sign count (L)                       462        0.040         0.067      0.0001     0.107      1.4
scan and reset                       456        0.026         0.012      0.0002     0.037      0.5
stall and stage valid bits            34        0.016         0.001      0.0000     0.018      0.2
total                             17,937        4.380         3.383      0.0190     7.782    100.0
================================  ======  ===========  ============  ==========  ========  =======

===========================  ======  ===========  ============  ==========  ========  =======
Cell class                   Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
===========================  ======  ===========  ============  ==========  ========  =======
flops                         2,222        1.613         0.167      0.0063     1.785     22.9
clock gates                      29        0.020         0.015      0.0000     0.034      0.4
clock buffers and inverters     445        0.903         0.552      0.0032     1.459     18.7
combinational                14,021        1.844         2.650      0.0094     4.504     57.9
tie cells                     1,220        0.000         0.000      0.0000     0.000      0.0
fill, decap and tap          21,528        0.000         0.000      0.0000     0.000      0.0
total                        39,465        4.380         3.383      0.0190     7.782    100.0
===========================  ======  ===========  ============  ==========  ========  =======

===========================  ======  ===========  ============  ==========  ========  =======
Combinational, by threshold  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
===========================  ======  ===========  ============  ==========  ========  =======
RVT (_R)                      6,669        0.606         0.826      0.0006     1.432     18.4
LVT (_L)                      7,352        1.239         1.824      0.0088     3.072     39.5
total                        14,021        1.844         2.650      0.0094     4.504     57.9
===========================  ======  ===========  ============  ==========  ========  =======

=======================  ======  ===========  ============  ==========  ========  =======
Combinational, by drive  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
=======================  ======  ===========  ============  ==========  ========  =======
x1                        7,537        0.745         0.937      0.0051     1.687     21.7
x2                        5,917        0.909         0.864      0.0035     1.776     22.8
x3                           97        0.016         0.185      0.0001     0.201      2.6
x4                          343        0.128         0.348      0.0004     0.477      6.1
x5                           67        0.022         0.181      0.0001     0.203      2.6
x6                           12        0.006         0.011      0.0000     0.017      0.2
x6f                          33        0.016         0.107      0.0001     0.123      1.6
x10                          14        0.003         0.017      0.0001     0.020      0.3
x12                           1        0.000         0.000      0.0000     0.000      0.0
total                    14,021        1.844         2.650      0.0094     4.504     57.9
=======================  ======  ===========  ============  ==========  ========  =======

The tile's combinational logic has no SLVT cell. Of its clock tree, the
272 BUFx16f buffers draw 1.419 mW and the 29 clock gates 0.034 mW. The
rest are the tree's 173 load cells, small inverters that draw 0.040 mW.

cbfp_array-counter_clear
------------------------

================================  ======  ===========  ============  ==========  ========  =======
Unit                              Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
================================  ======  ===========  ============  ==========  ========  =======
clock tree                           705        2.154         1.331      0.0035     3.489     35.8
block-exponent loop                2,731        0.707         0.643      0.0045     1.355     13.9
port register P, operand A         2,051        1.105         0.242      0.0017     1.349     13.9
port register P, operand B         2,048        1.105         0.240      0.0017     1.346     13.8
sequencer and P's control fields     697        0.366         0.368      0.0028     0.737      7.6
operand strip, B (P to row 0)        896        0.107         0.333      0.0003     0.440      4.5
operand strip, A (P to row 0)        896        0.106         0.324      0.0003     0.431      4.4
result register Q                  1,887        0.258         0.102      0.0024     0.362      3.7
bus registers                      1,337        0.128         0.008      0.0012     0.137      1.4
scan and reset                     1,258        0.052         0.036      0.0035     0.091      0.9
feedthroughs between tiles           896        0.000         0.000      0.0000     0.000      0.0
total                             15,402        6.087         3.628      0.0217     9.737    100.0
================================  ======  ===========  ============  ==========  ========  =======

===========================  =======  ===========  ============  ==========  ========  =======
Cell class                   Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share %
===========================  =======  ===========  ============  ==========  ========  =======
flops                          2,278        2.470         0.279      0.0069     2.756     28.3
clock gates                       43        0.028         0.019      0.0000     0.048      0.5
clock buffers and inverters      662        2.125         1.312      0.0035     3.441     35.3
combinational                 11,523        1.463         2.017      0.0113     3.492     35.9
tie cells                        896        0.000         0.000      0.0000     0.000      0.0
fill, decap and tap          107,577        0.000         0.000      0.0000     0.000      0.0
tiles                             16        0.000         0.000      0.0000     0.000      0.0
total                        122,995        6.087         3.628      0.0217     9.737    100.0
===========================  =======  ===========  ============  ==========  ========  =======

===========================  ======  ===========  ============  ==========  ========  =======
Combinational, by threshold  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
===========================  ======  ===========  ============  ==========  ========  =======
RVT (_R)                      7,218        0.628         0.745      0.0005     1.373     14.1
LVT (_L)                      4,081        0.713         1.139      0.0046     1.856     19.1
SLVT (_SL)                      224        0.123         0.133      0.0061     0.262      2.7
total                        11,523        1.463         2.017      0.0113     3.492     35.9
===========================  ======  ===========  ============  ==========  ========  =======

=======================  ======  ===========  ============  ==========  ========  =======
Combinational, by drive  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
=======================  ======  ===========  ============  ==========  ========  =======
xp67                      3,008        0.286         0.214      0.0001     0.500      5.1
x1                        3,433        0.108         0.229      0.0006     0.338      3.5
x2                        3,833        0.561         0.816      0.0032     1.380     14.2
x3                          282        0.041         0.118      0.0005     0.160      1.6
x4                           27        0.005         0.012      0.0001     0.017      0.2
x4f                          42        0.010         0.015      0.0002     0.025      0.3
x5                          110        0.006         0.025      0.0005     0.032      0.3
x6                            2        0.001         0.002      0.0000     0.003      0.0
x6f                         307        0.112         0.164      0.0012     0.277      2.8
x8                            7        0.001         0.006      0.0000     0.008      0.1
x10                          80        0.060         0.089      0.0004     0.149      1.5
x11                           1        0.000         0.000      0.0000     0.000      0.0
x12f                        262        0.194         0.231      0.0025     0.427      4.4
x16f                        126        0.072         0.090      0.0015     0.163      1.7
x24                           3        0.007         0.005      0.0002     0.013      0.1
total                    11,523        1.463         2.017      0.0113     3.492     35.9
=======================  ======  ===========  ============  ==========  ========  =======

The xp67 row is the 3,008 HB4xp67 cells of hold repair. 2,048 of them
sit on the 1,024 operand inputs into P, which is why P's rows hold about
2,000 cells each. Of the top's clock tree, the 536 BUFx12f buffers draw 3.286 mW and
the 43 clock gates 0.048 mW.

The array and the tile's budget
-------------------------------

The script ranks the units of the whole array, with each tile unit
counted 16 times:

================================  ==============  ======  =======
Unit                              Level           mW      Share %
================================  ==============  ======  =======
multipliers (to M1)               cbfp_tile x 16   35.24     26.2
clock tree                        cbfp_tile x 16   23.89     17.8
alignment (to R and S)            cbfp_tile x 16   18.42     13.7
accumulator file and read port    cbfp_tile x 16   15.52     11.6
adders and drain rounding (to D)  cbfp_tile x 16   10.09      7.5
product sum (M1 to M2)            cbfp_tile x 16    8.39      6.3
operand registers (T1)            cbfp_tile x 16    3.70      2.8
clock tree                        cbfp_array        3.49      2.6
feedthroughs, operand A           cbfp_tile x 16    2.28      1.7
feedthroughs, operand B           cbfp_tile x 16    2.26      1.7
feedthroughs, results             cbfp_tile x 16    2.15      1.6
sign count (L)                    cbfp_tile x 16    1.71      1.3
block-exponent loop               cbfp_array        1.35      1.0
port register P, operand A        cbfp_array        1.35      1.0
port register P, operand B        cbfp_array        1.35      1.0
sequencer and P's control fields  cbfp_array        0.74      0.5
scan and reset                    cbfp_tile x 16    0.60      0.4
operand strip, B (P to row 0)     cbfp_array        0.44      0.3
operand strip, A (P to row 0)     cbfp_array        0.43      0.3
result register Q                 cbfp_array        0.36      0.3
stall and stage valid bits        cbfp_tile x 16    0.28      0.2
bus registers                     cbfp_array        0.14      0.1
scan and reset                    cbfp_array        0.09      0.1
feedthroughs between tiles        cbfp_array        0.00      0.0
total                                             134.25    100.0
================================  ==============  ======  =======

The tiles draw 92.7% of the array, so most of the 10% must come out of
the tile. The goal is at most 120.8 mW for 16 tiles and the top's own
logic together (finding P2 of the design review). With the top's own
logic at release 1.1's 9.737 mW, the tile's budget is
(120.8 - 9.737) / 16 = 6.941 mW. That is 0.841 mW, or 10.8%, below the
tile's 7.782 mW. Every 1.6 mW that comes off the top's own logic gives each
tile 0.1 mW more.

The ranking orders the levers as follows. The multipliers lead at
35.2 mW, and the rotation path with its hold of the multipliers' inputs on
rotate-adds attacks that row. B's feedthroughs draw as much as A's in
every tile (0.141 and 0.142 mW), and P's B draws as much as its A, so
the workload's B toggles as often as A whether an operation uses it or
not. Carrying B across the array costs 4.04 mW (P's B 1.35 mW, the
strip's B 0.44 mW and the tiles' B feedthroughs 2.26 mW), which is what a
hold of B ahead of T1 could reach. The two clock trees come second at 27.4 mW together (20.4%),
almost all of it in the tile's BUFx16f and the top's BUFx12f buffers. For
sizing, LVT cells draw 3.072 of the tile's 4.504 mW of combinational power,
and cells of x3 or more draw 1.041 mW. Switching power is 43% of the tile
and 37% of the top's own logic, which bounds what placement can take.

The script was seen to fail on bad inputs. With ``instances.tsv`` cut off
after 1,500,000 bytes it stopped with exit status 1::

    power_breakdown: /tmp/pb_bad/truncated/power/instances.tsv: last line is cut off

It also stopped on the same file cut at a line end (an instance of the
netlist missing from the report), on a row added for an instance that the
netlist lacks, on a missing ``final.v``, on an unparsed connection in the
netlist, on a register renamed to match no row of the table, and on a
``power_mw`` raised by 1% in ``report.json``. The breakdown rests on one
workload at one corner, as sign-off's figure does, and nothing here was
timed.
