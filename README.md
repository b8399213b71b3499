# Orpine-CBFP

Orpine-CBFP is the complex block-floating-point lane array of a vRAN CPU's
vector unit. It multiplies and accumulates vectors of 16 complex 16-bit
elements that share one 4-bit exponent per vector, keeps 16 accumulators of
40 bits per component with a shared 6-bit block exponent, and drains them
back to the register file rounded and saturated. It is built on ASAP7 at
983.04 MHz as one tile, `cbfp_tile`, placed 16 times in a 4x4 array under
the top level `cbfp_array`.

![Routed cbfp_array](runs/cbfp_array_routed.png)

The routed top, M2 to M6 over the cells: 16 tiles in a 4x4 array, the
control column west of it and the port and result registers in the south
strip (run `array-route-2`). The routed tile is in
`runs/cbfp_tile_routed.png`.

## Status

The tile is signed off. A clean checkout's `make signoff` (commit f052e2b,
with the script fixes of 77aeb06 and 1711f8a taken in before the IR and
flat-timing steps ran) rebuilt it from synthesis to the same LEF, Liberty, netlist and DEF as
`tile-route-2`, and its whole `signoff run` gave SIGNOFF PASS. The block is
not signed off: the same `make signoff` took the top to GDS on the routed
tile's views (run `array-route-2`), and its whole `signoff run` gave
SIGNOFF FAIL with 23 checks passed, DRC, LVS, the tile's level and the goals
among them. The top's misses are one setup path of stage R, the slew on one
scan-enable net, clock slew and port skew at two result registers left in a
channel, VSS drop, and its record. Every miss stands in `signoff/pending`
with its figure and cause, and `runs/array-route-2.rst` gives the run.

A later routed run of the top in the working build (`array-route-3`, the
flow of commit 8f03114) took rows 1.35 um from the tiles, which gives each
channel's outermost rail its vias, and moved registers out of the channels.
Judged by `signoff run --only slack,clocks,electrical,ir`, it passes clock
slew (58.7 ps), port skew (49.0 ps) and both rails' drop (0.89% VDD, 0.85%
VSS; 1.24% and 1.17% with the tile's share), and misses setup by 14.4 ps
(stage X1), hold by 20.7 ps at SS on one scan input, and slew on 33 pins.
`signoff/pending` lists the misses of this flow. `runs/array-route-3.rst`
gives the run, which is not a whole sign-off run. The RTL is frozen from
commit d095810 on.

| target | limit | measured | run | state |
|---|---|---|---|---|
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps | tile +19.2 ps; top -21.2 ps (4 endpoints, stage R; array-route-2), -14.4 ps (3 endpoints, stage X1; array-route-3) | tile-route-2, array-route-2 and -3 | tile met, top open |
| hold | 0 ps | tile +10.7 ps at FF; top +4.6 ps at FF (array-route-2), -20.7 ps at SS on one scan input (array-route-3) | tile-route-2, array-route-2 and -3 | tile met, top open |
| flat timing across the tiles | 0 ps | setup -102.7 ps (stage R into tile (3,1)), hold -9.3 ps at the top's operand inputs, +0.9 ps across the tile edges (array-route-2); setup -72.2 ps, hold +4.2 ps (array-route-3) | `make flat-timing`, `scripts/flat_timing.sh` | setup open |
| skew over all flops of both levels | 100 ps | 114.6 ps at SS, 92.0 ps at FF (array-route-2); 105.9 and 74.1 ps (array-route-3) | `make array-skew` | open |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload` | met |
| drain latency | 12 cycles | 12 at worst, 7 without a hazard | bench, all runs | met |
| results bit-exact against the model | every bit | ten bench runs pass, RTL and gates | bench, gatesim | met |
| SLVT share | 28% | tile 0.5%, top 1.4% | tile-route-2, array-route-2, `make final-targets` | met |
| tile utilization | 57% | 57.8% placed, 65.7% routed; 62.2% at the clock tree with chains by clock branch (trial) | tile-route-2, tile-scan-order-trial | open |
| tile outline | 1.05:1 | 69.12 x 64.80 um (1.067:1), fixed at RTL freeze | tile-route-2 | met |
| channels | 10 um | 9.94 and 8.64 um | array-route-2 | met |
| static IR drop | 0.5% tile, 1.5% top, 2% both | tile 0.35% VDD, 0.33% VSS; top 0.89% VDD, 2.83% VSS (array-route-2), 0.89% and 0.85% (array-route-3); both 1.24% and 1.17% | tile-route-2, array-route-2 and -3, `make ir-total` | met in array-route-3 |
| DRC, LVS | clean | clean at both levels | tile-route-2, array-route-2 | met |
| slew, clock slew, port skew | 320 ps, 60 ps, 5% | tile met; top 560 ps on 133 pins, 184.9 ps clock slew, 66.0 ps port skew (array-route-2); 502 ps on 33 pins, 58.7 ps, 49.0 ps (array-route-3) | array-route-2 and -3 | clock slew and port skew met, slew open |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches of the tile; mutants pass at both levels | `make function`, array-route-2 | met |
| power | reported | tile 7.80 mW, top 132.5 mW with its 16 tiles | tile-route-2, array-route-2 | reported |

`make signoff` in the clean checkout ended with 5 steps passed and 5
failed. Passed: the tile's sign-off, the scan shift through the tile's 4
chains and through the top's 21 chains (37,794 flops), the four-state reset
simulation, and the placed tile's flow and floorplan checks. Failed: the
top's sign-off, flat timing, the IR drop of both levels, the skew over all
flops, and the final-stage targets (tile utilization alone). Flat timing at
FF ran beside it, since the step's recipe then stopped after the slow
corner. `runs/array-route-2.rst` has each figure.

Open work, in order: no buffer removal in the top's timing repair, which
merged a `scan_en` branch; hold repair of the top at the slow corner too;
the stage-X1 and stage-R paths (a buffer beside each far tile's `ctl_`
pins); the tile's chains ordered by clock branch
(`runs/tile-scan-order-trial.rst`); then a whole `make signoff` and
`signoff run --record` for the top.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It checks the model and its vectors, runs `signoff run signoff/cbfp_array.toml
--only lock,design,bench,coverage,mutants`, runs the four-state reset
simulation, takes `cbfp_tile` through placement and holds it to the
floorplan and scan targets, and runs `signoff run --early` at both levels.
It takes about 20 minutes. Other targets:

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make array-place` | a level through placement |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | both levels to GDS, `signoff run` at each, then the project's own checks (about four hours from a clean checkout) |
| `make ir-total`, `make final-targets`, `make flat-timing`, `make array-skew` | the project's own sign-off checks, one at a time |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and scan chains of both levels |

Every stage of the flow keeps its database under `build/` and is redone
only when its inputs' content changes. `build/` may be a link to a cache
folder.

## Tools

The project needs the sign-off command `signoff` (1.6), which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (in `$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator 5 and Python 3. `.ci/run` installs the
system packages it uses and checks that the rest is on the machine.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | the bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the top-level testbench and its generated vectors |
| `constraints/` | SDC by level, with both modes |
| `flow/`, `pins/` | flow settings and Tcl per level, pin order |
| `scripts/` | the project's own floorplan, scan and flow checks |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | the run table, records and layout pictures |
