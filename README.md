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
strip (run `array-eco-6`). The routed tile is in
`runs/cbfp_tile_routed.png` (run `tile-route-4`).

## Status

The figures below come from two runs. `array-route-6` is a clean
checkout's `make signoff` (started at commit 18c5a28, at 72fdfd3 for the
top's ECO stage and at 1d8497a for its sign-off; the earlier stages have
the same inputs at all three). `array-eco-6` is the ECO stage of commit
f7e1571, which holds untouched wiring as routing obstructions, run in the
working build on the same routed top (`array-route-5`'s, equal to
`array-route-6`'s). Records: `runs/array-route-6.rst`, `runs/array-eco-5.rst`,
`runs/array-eco-6.rst`.

**cbfp_tile: signed off.** In `array-route-6` it reproduced `tile-route-4`
to the last digit and gave SIGNOFF PASS with 28 checks passed: setup +18.7
ps at SS, hold +10.5 ps at FF, IR 0.31%, 7.78 mW, 57.3% on its fixed
outline of 71.442 x 68.040 um, DRC and LVS clean. `--record` and
`--release` gave SIGNOFF PASS in `tile-route-4`.

**cbfp_array: signed off in the working build (SIGNOFF PASS, with
`--record` and with `--release`), not yet from a clean checkout.**
`signoff run --record` on `array-eco-6` gave SIGNOFF PASS with 29 checks
passed (routing, DRC and LVS clean; setup +5.0 ps and hold +5.4
ps at every corner in both modes; port skew 32.2 ps; clock slew 53.2 ps;
IR 1.02%; 134.25 mW) and wrote the top's row of `runs/signoff.csv`;
`signoff run --release` on the same database then gave SIGNOFF PASS with
30 checks passed, its figures matching the record. In the clean
checkout's `array-route-6` the top gave SIGNOFF OPEN with 27 checks passed
and one corner spacing on M3 open in routing and DRC: its ECO stage still
held wiring as special-net wiring, against which the router does not
check corner spacing. That `make signoff` ended with 10 steps passed and
0 failed, its top sign-off step counting the OPEN verdict as passed: both
shift simulations (4 and 21 chains), the four-state reset simulation, flat
timing (setup +10.8 ps at SS, hold +5.4 ps at FF), IR over both levels
(1.33% VDD, 1.17% VSS), the skew over all flops (86.5 ps at SS, 64.7 ps at
FF), the final targets and the CI flow. The same project checks, run
again on `array-eco-6`'s databases, passed with the same figures. `make ci`
passed on commit 7d3f754 from a clean clone with an empty HOME. `make handoff` wrote
the views of `tile-route-4` and `array-eco-6` with 2 of 52 read-back
checks failing (`runs/handoff-3.rst`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps | tile +18.7 ps; top +5.0 ps | array-route-6, array-eco-6 | met |
| hold | 0 ps | tile +10.5 ps; top +5.4 ps, both at FF | array-route-6, array-eco-6 | met |
| flat timing across the tiles | 0 ps | setup +10.8 ps at SS (+30.3 top to tile, +98.6 tile to top); hold +5.4 ps at FF (+7.6 tile to top, +34.7 top to tile) | array-route-6, `make flat-timing` | met |
| skew over all flops of both levels | 100 ps | 86.5 ps at SS, 64.7 ps at FF | array-route-6, `make array-skew` | met |
| tile utilization | 57% | 57.3% routed | array-route-6, `make final-targets` | met |
| tile outline | 1.05:1, 5,020 um2 | 71.442 x 68.040 um (1.050:1), 4,860.9 um2 | array-route-6 | met |
| array outline | 114,000 um2 | 347.274 x 317.520 um, 110,266 um2 | array-eco-6 | met |
| channels | 10 um | 9.774 and 9.720 um | array-route-6 | met |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload` | met |
| drain latency | 12 cycles | 12 at worst, 7 without a hazard | bench | met |
| results bit-exact against the model | every bit | bench and gate simulation pass at both levels | array-route-6, array-eco-6 | met |
| SLVT share | 28% | tile 0.5%, top 2.1% | array-route-6, `make final-targets` | met |
| static IR drop | 0.5% tile, 2% with the top | tile 0.31%; top 1.02%; both 1.33% VDD, 1.17% VSS | array-route-6, `make ir-total` | met |
| DRC, LVS | clean | tile clean; top clean | array-route-6, array-eco-6 | met |
| slew, clock slew, port skew | 320 ps (120 ps at tile inputs), 60 ps, 5% | no pin over its limit; clock slew 53.2 ps; port skew 32.2 ps | array-eco-6 | met |
| routing rules after the ECO | 0 | 0 (1 corner spacing in array-route-6's older stage) | array-eco-6 | met |
| power | reported | tile 7.78 mW, top 134.25 mW with its 16 tiles | array-route-6, array-eco-6 | reported |

Open: a clean checkout's `make
signoff` at f7e1571 or later, which would sign the top off from a clean
checkout; the tile's SS
view at its feedthrough inputs, which lets them arrive about 20 ps earlier
than the netlist allows (`runs/handoff-3.rst`). Release 1.0 is not made.

## Building and testing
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
