# Orpine-CBFP

Orpine-CBFP is the complex block-floating-point lane array of a vRAN CPU's
vector unit. It multiplies and accumulates vectors of 16 complex 16-bit
elements that share one 4-bit exponent per vector, keeps 16 accumulators of
40 bits per component with a shared 6-bit block exponent, and drains them
back to the register file rounded and saturated. It is built on ASAP7 at
983.04 MHz as one tile, `cbfp_tile`, placed 16 times in a 4x4 array under
the top level `cbfp_array`.

![Placed cbfp_array](runs/cbfp_array_placed.png)

The placed top: 16 tiles in a 4x4 array, the control column west of it and
the port and result registers in the south strip (run `array-place-1`).

## Status

The tile is signed off: its whole `signoff run` gave SIGNOFF PASS (run
`tile-route-2`), with utilization (65.7% against 57%) the one target it
still misses. The block is not signed off. The top has been routed to GDS and through a
whole `signoff run`, against views of the tile from before its route, and
misses slew, one setup path, clock slew, IR drop and LVS. Every miss stands
in `signoff/pending` with its figure and cause. Figures below come from the
runs named in `runs/runs.rst`. The top's routed run (`array-route-1`) used
the files of commit bc21907, before hresetn was timed as a bus input. The
tile's figures come from `tile-route-2`, made from the tile flow as
committed here.

| target | limit | measured | run | state |
|---|---|---|---|---|
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps | tile +19.2 ps; top -24.5 ps (3 endpoints, stage R) | tile-route-2, array-route-1 | tile met, top open |
| hold at FF | 0 ps | tile +10.7 ps; top met in its sign-off run | tile-route-2, array-route-1 | met per level |
| flat timing across the tiles | 0 ps | setup -143.7 ps, hold +4.0 ps on global-route estimates | `scripts/flat_timing.sh` | open |
| skew over all flops of both levels | 100 ps | 81.0 ps at SS, 49.0 ps at FF | array-route-1, `scripts/array_skew.tcl` | met |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload` | met |
| drain latency | 12 cycles | 12 at worst, 7 without a hazard | bench, all runs | met |
| results bit-exact against the model | every bit | ten bench runs pass, RTL and gates | bench, gatesim | met |
| SLVT share | 28% | tile 0.5% (tile-route-1), top 1.4% of logic cells in the final netlists | tile-route-1, array-route-1 | met |
| tile utilization | 57% | 57.8% placed, 65.7% routed | tile-place-1, tile-route-2 | open |
| tile outline | 1.05:1 | 69.12 x 64.80 um (1.067:1) | tile-place-1 | met |
| channels | 10 um | 9.94 and 8.64 um | array-place-1 | met |
| static IR drop | 0.5% tile, 1.5% top | tile 0.35%; top 2.48% VDD, 4.40% VSS | tile-route-2, array-route-1 | tile met, top open |
| DRC, LVS | clean | tile clean; top DRC clean, 1,924 LVS shorts through the then unbuffered tile feedthroughs | tile-route-2, array-route-1 | tile met, top open |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches of the tile; mutants pass at both levels | `make function`, tile-route-2 | met |

The project's own checks: `scripts/four_state.sh` passes; the scan shift
through every chain passes at both levels; `scripts/check_floorplan.tcl`
passes on the placed tile; flat timing fails as above.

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
| `make signoff` | both levels to GDS, `signoff run` at each, then the project's own checks (hours) |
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
