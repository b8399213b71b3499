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
strip (run `array-route-5`). The routed tile is in
`runs/cbfp_tile_routed.png` (run `tile-route-4`).

## Status

The tile is signed off; the top is not. The figures below come from the
working build of the flow at commit f4cb693 (`runs/tile-route-4.rst`,
`runs/array-route-5.rst`), not yet from a clean checkout's `make signoff`. Every miss stands in `signoff/pending` with its
figure and cause.

**cbfp_tile (`tile-route-4`): signed off.** Rebuilt at its fixed outline of
71.442 x 68.040 um (57.3%, 1.050:1) with its inputs closed for hold at a
sharp edge, its whole `signoff run --record` gave SIGNOFF PASS with 27
checks passed (setup +18.7 ps, hold +10.5 ps at FF, IR 0.31%, DRC and LVS
clean), and `signoff run --release` gave SIGNOFF PASS with 28. The shift
simulation of its four chains and its final targets pass.

**cbfp_array (`array-route-5`): not signed off.** Stage R now starts from a
copy of the entry register for each column (an RTL change for the failing
path; `make function` passes), and the routed top went through the new
ECO stage. Its whole `signoff run` gave SIGNOFF FAIL with 25 checks
passed: timing is met at every corner in both modes (setup +5.1 ps, hold
+5.4 ps), port skew (32.3 ps), clock slew, IR (1.33% VDD and 1.17% VSS with
the tile), power, the die-area goal and the levels check pass. It fails
routing, DRC and LVS, all on wiring that the ECO stage damaged: the nets
that it held untouched while it routed fail minimum area and via
enclosure afterwards (15,914 routing items and 11,055 V1 enclosures on
9,938 nets, one M2 wire missing from the GDS), while the same routing
check passes on the database before the ECO. One tile input stays
over its 120 ps slew limit (131.1 ps). The scan shift through all 21
chains, the skew over all flops (86.5 ps at SS), `make ir-total` and the
final targets pass; flat timing passes setup at SS (+10.5 ps) and misses
hold at FF by 5.9 ps on four input ports into the issue register.
`make ci` passed on commits f4cb693 and aa27b01 from a clean clone with
an empty HOME. `make handoff` wrote and read back the views of both
levels with 2 of 52 checks failing (`runs/handoff-2.rst`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps | tile +18.7 ps; top +5.1 ps | tile-route-4, array-route-5 | met |
| hold | 0 ps | tile +10.5 ps; top +5.4 ps, both at FF | tile-route-4, array-route-5 | met |
| flat timing across the tiles | 0 ps | setup +10.5 ps at SS (+30.0 top to tile, +98.7 tile to top); hold -5.9 ps at FF on four input ports into the issue register, +7.1 ps and more across the tiles | array-route-5, `make flat-timing` | hold open |
| skew over all flops of both levels | 100 ps | 86.5 ps at SS, 64.6 ps at FF | array-route-5, `make array-skew` | met |
| tile utilization | 57% | 57.3% routed | tile-route-4, `make final-targets` | met |
| tile outline | 1.05:1, 5,020 um2 | 71.442 x 68.040 um (1.050:1), 4,860.9 um2 | tile-route-4 | met |
| array outline | 114,000 um2 | 347.274 x 317.520 um, 110,266 um2 | array-route-5 | met |
| channels | 10 um | 9.774 and 9.720 um | array-route-5 | met |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload` | met |
| drain latency | 12 cycles | 12 at worst, 7 without a hazard | bench | met |
| results bit-exact against the model | every bit | bench and gate simulation pass at both levels | tile-route-4, array-route-5 | met |
| SLVT share | 28% | tile 0.5%, top 2.0% | `make final-targets` | met |
| static IR drop | 0.5% tile, 2% with the top | tile 0.31%; top 1.02%; both 1.33% VDD, 1.17% VSS | tile-route-4, array-route-5, `make ir-total` | met |
| DRC, LVS | clean | tile clean; top fails on the ECO stage's wiring (11,055 V1 enclosures, one M2 wire missing from the GDS) | tile-route-4, array-route-5 | top open |
| slew, clock slew, port skew | 320 ps (120 ps at tile inputs), 60 ps, 5% | tile met; top 1 tile input at 131.1 ps, clock slew 52.2 ps, port skew 32.3 ps | array-route-5 | slew open |
| routing rules after the ECO | 0 | 15,914 items on 9,938 nets that the ECO held | array-route-5 | open |
| power | reported | tile 7.78 mW, top 134.3 mW with its 16 tiles | tile-route-4, array-route-5 | reported |

Open work, in order. The ECO's routing damage came from writing its
database after an OpenRCX extraction, which orders every net's wiring
again; the stage now writes first (commit 7a3ed9d), and a trial from
array-route-5's routed database fell from 15,914 routing items to 6, not
yet signed off (`runs/array-route-5.rst`). The one tile input over its slew
limit needs a second ECO round that works: the resizer and then the router
stopped on the first round's nets. Flat hold at FF on the issue register's
inputs needs the branch balance to hold at FF as well as at SS: that
branch, balanced at SS with six BUFx12f stages, arrives 44 ps after
sign-off's reference register at FF. Then a clean `make signoff`,
`signoff run --record` and `--release` at the top, and release 1.0, which
is not made.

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
| `make signoff` | both levels to GDS, the top through its ECO stage (`array-eco`), `signoff run` at each, then the project's own checks (about four hours from a clean checkout at four threads; the flow now runs at eight) |
| `make ir-total`, `make final-targets`, `make flat-timing`, `make array-skew` | the project's own sign-off checks, one at a time |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, pin order and scan chains of both levels, each read back by the tool that integration uses (`make handoff-check`) |

Every stage of the flow keeps its database under `build/` and is redone
only when its inputs' content changes. `build/` may be a link to a cache
folder.

## Tools

The project needs the sign-off command `signoff` (1.6d), which is the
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
