# Orpine-CBFP

Orpine-CBFP is the complex block-floating-point lane array of a vRAN CPU's
vector unit. It multiplies and accumulates vectors of 16 complex 16-bit
elements that share one 4-bit exponent per vector, keeps 16 accumulators of
40 bits per component with a shared 6-bit block exponent, and drains them
back to the register file rounded and saturated. It is built on ASAP7 at
983.04 MHz as one tile, `cbfp_tile`, placed 16 times in a 4x4 array under
the top level `cbfp_array`.

![Placed cbfp_array](runs/cbfp_array_placed.png)

## Status

Not signed off. Both levels are placed at full size with setup met at the
slow corner; the clock trees, routing, GDS and the whole `signoff run` are
under way, and every miss stands in `signoff/pending`. Figures below come
from the runs named in `runs/runs.rst`, at commit COMMIT.

| target | limit | measured | run | state |
|---|---|---|---|---|
| compute clock, SS 0.63 V 100 C, 5% OCV | 1017 ps | worst setup +49.8 ps (tile), +50.5 ps (top), placed | tile-place-1, array-place-1 | placed only |
| hold at FF | 0 ps | not yet measured with a routed tree | | open |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload` | met |
| drain latency | 12 cycles | 12 worst, 7 without a hazard | bench, all runs | met |
| results bit-exact against the model | every bit | 10 runs pass | bench | met |
| SLVT share | 28% | 0.0% placed (tile and top) | tile-place-1, array-place-1 | met when placed |
| tile utilization | 57% | 57.8% | tile-place-1 | met |
| tile outline | 1.05:1 | 69.12 x 64.80 um (1.067:1) | tile-place-1 | met |
| channels | 10 um | 9.94 and 8.64 um | array-place-1 | met |
| skew across the array | 100 ps | not yet measured | | open |
| static IR drop | 0.5% tile, 1.5% top | not yet measured | | open |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass | `make function` | met |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It checks the model and its vectors, runs `signoff run signoff/cbfp_array.toml
--only lock,design,bench,coverage,mutants`, takes `cbfp_tile` through
placement and holds it to the floorplan and scan targets, and runs
`signoff run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make array-place` | a level through placement |
| `make early` | `signoff run --early` at both levels |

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
