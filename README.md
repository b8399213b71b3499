# Orpine-CBFP

Orpine-CBFP is the complex block-floating-point lane array of a vRAN CPU's
vector unit. It multiplies and accumulates vectors of 16 complex 16-bit
elements that share one 4-bit exponent per vector, keeps 16 accumulators of
40 bits per component with a shared 6-bit block exponent, and drains them
back to the register file rounded and saturated. It is built on ASAP7 at
983.04 MHz as one tile, `cbfp_tile`, placed 16 times in a 4x4 array under
the top level `cbfp_array`.

![Placed cbfp_array](runs/cbfp_array_placed.png)

STATUS_TABLE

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
