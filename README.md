# Orpine-CBFP

Orpine-CBFP is the complex block-floating-point lane array of a vRAN CPU's
vector unit. It multiplies and accumulates vectors of 16 complex 16-bit
elements that share one 4-bit exponent per vector, keeps 16 accumulators of
40 bits per component with a shared 6-bit block exponent, and drains them
back to the register file rounded and saturated. It is built on ASAP7 at
983.04 MHz as one tile, `cbfp_tile`, placed 16 times in a 4x4 array under
the top level `cbfp_array`. Its AHB-Lite registers are at revision 0x02,
in which a write to any event counter zeroes all five.

![Routed cbfp_array, release 1.3](runs/release-1.3_cbfp_array_routed.png)

The routed top of release 1.3, M2 to M6 over the cells: 16 tiles in a 4x4
array, the control column west of it and the port and result registers in
the south strip (`release-1.3-1`). The routed tile, which release 1.3
leaves as release 1.2 built it, is in `runs/release-1.2_cbfp_tile_routed.png`.

## Release 1.3: control column repairs

Release 1.3 mends two faults of the top's control logic and lays the top
out again from RTL. The tile's RTL, flow and constraints are release 1.2's,
and its sign-off figures are the same.

- A read ending as `rst_n` fell could end OKAY with the reset value, since
  the compute reset cleared the handshake's acknowledge while the fabric's
  request was still high and the compute side loaded the response bus
  again from registers in reset. No access now starts in the compute reset
  (`rtl/cbfp_handshake.sv`), so a read that ends OKAY returns the value
  from before the reset (`test=reset_read`).
- A drain taken just before a clear stayed in P while the clear was
  pending, and reached the register file 16 edges after it was taken. The
  operation in P now issues ahead of the clear, P takes nothing new until
  the clear completes, and the clear waits for P and T1 to X2 to empty
  (`rtl/cbfp_sequencer.sv`; `doc/specification.rst`, Clear). The locked
  bench's `test=clear` checks the drain latency bound, and
  `test=clear_drain` sweeps a clear over a drain in three cases.
- `make flat-timing` checks hold at SS as well as at FF.

Both faults' tests fail on release 1.2's RTL and pass on release 1.3's
(`runs/release-1.3.rst`). The layout is a new run of the unchanged flow,
so no ECO script or patch is needed beyond the flow's own ECO stage.

Release 1.3 is signed off at commit cc9aa97 (build `release-1.3-1`): one
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of cc9aa97 ran all
12 steps and passed them all, with SIGNOFF PASS at `cbfp_tile` (27 checks)
and `cbfp_array` (29 checks). The clone's build folder started empty; the
tile's stages and the top's layout had been built in it by `make
array-gds` at the commits before, whose flow inputs cc9aa97 leaves as they
were, and `make signoff` found them up to date by content
(`runs/release-1.3.rst`). `signoff run --release` at ceff6fc, in the same
build folder with its own `--out`, then passed at both levels (`cbfp_tile`
28 checks, `cbfp_array` 30 checks).
`make ci` passed at cc9aa97 from a fresh clone with an empty HOME (6 of 6
steps, 1014 s). Nothing is pending in `signoff/pending`.

| target | limit or goal | release 1.2 | release 1.3 | run | state |
|---|---|---|---|---|---|
| power, array with 16 tiles | 120.8 mW | 98.96 mW | 99.11 mW | release-1.3-1 | met |
| power, tile | 6.94 mW | 5.608 mW | 5.608 mW | release-1.3-1 | met |
| setup slack, tile, SS | +5 ps | +18.0 ps | +18.0 ps | release-1.3-1 | met |
| hold slack, tile, FF | +5 ps | +14.2 ps | +14.2 ps | release-1.3-1 | met |
| setup slack, top, SS | +5 ps (limit 0) | +8.7 ps | +18.7 ps on the tiles' views (`exponent/x1_row[4]` into a column copy of the shift) | release-1.3-1 | met |
| hold slack, top | +5 ps (limit 0) | +13.1 ps | +13.0 ps at FF (scan path in the result register), +13.8 ps at SS | release-1.3-1 | met |
| port skew, clock slew, top | 50.85 ps, 60 ps | 36.6 ps, 31.8 ps | 42.7 ps at SS, 37.5 ps | release-1.3-1 | met |
| routing rules, top | none | pass | pass (6 of 6 items) | release-1.3-1 | met |
| flat setup across the tiles, SS | +5 ps | +5.7 ps | +18.7 ps (tile to top +28.7 ps, lane count of tile (3, 0) into X1) | release-1.3-1, `make flat-timing` | met |
| flat hold across the tiles, SS | +5 ps | not checked | +13.5 ps (top to tile +63.3 ps) | release-1.3-1, `make flat-timing` | met |
| flat hold across the tiles, FF | +5 ps | +7.9 ps | +5.7 ps (tile (0, 0) `s_sign[1]` into the result register) | release-1.3-1, `make flat-timing` | met |
| skew over all flops of both levels | 100 ps | 92.2 ps at SS, 68.8 ps at FF | 99.0 ps at SS, 75.6 ps at FF | release-1.3-1, `make array-skew` | met |
| static IR drop | 0.5% tile, 2% with the top | 0.30%; 1.03% VDD, 0.87% VSS | 0.30%; 1.03% VDD, 0.87% VSS | release-1.3-1, `make ir-total` | met |
| tile utilization, SLVT share | 57% within 0.5, 28% | 57.3%; tile 0.1%, top 1.4% | 57.3%; tile 0.1%, top 2.0% | release-1.3-1, `make final-targets` | met |
| DRC, LVS, equivalence, bench, gate simulation, mutants | pass | pass | both levels pass; top mutants 27 of 30 and 17 of 20 | release-1.3-1 | met |
| scan, four-state reset | every chain shifts; pass | pass | tile 4 chains; top 21 chains, each shifted through; four-state pass | release-1.3-1 | met |
| outlines, pins, pin order | release 1.1's | equal, 52 of 52 read-back checks | equal at both levels; 52 of 52 read-back checks | release-1.3-1, `make handoff HANDOFF_BUILD=` | met |

Open: nothing. Noticed: flat
hold at FF is +5.7 ps against +5 ps, on a tile output into the result
register, and the skew over both levels' flops reads 99.0 ps at SS against
100 ps in `make array-skew` (83.2 ps in the flat session's own count).
Both pass and were not tuned.

## Release 1.2: power recovery respin

Release 1.2 rebuilds both levels from RTL with release 1.1's function
(register revision 0x02) to draw at least 10% less on the bench's workload,
and places spare cells for a later metal-only ECO. The bench is release
1.1's, locked. The goals are in the sign-off configurations: at most
120.8 mW for the array with its 16 tiles, at most 6.94 mW for the tile,
and +5 ps of setup and hold slack at both levels.

Release 1.2 is signed off at commit 45b46e5 (build `release-1.2-4`): one
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty
build folder ran all 12 steps and passed them all, with SIGNOFF PASS at
`cbfp_tile` (27 checks) and `cbfp_array` (29 checks); `signoff run
--release` then passed at both levels in the same build folder
(`cbfp_tile` 28 checks, `cbfp_array` 30 checks). `make ci` passed at
45b46e5 from a fresh clone with an empty HOME (6 of 6 steps, 832 s).
The figures in the table come from `release-1.2-3` (e577f60, afea93d), and
`release-1.2-4` repeated them (tile 5.6082 mW, setup +18.0 ps, hold
+14.2 ps; array 98.961 mW, setup +8.7 ps, hold +13.1 ps; flat timing
+5.7 / +7.9 ps; skew 92.2 ps; IR 1.030%); the one difference is the top's
routing, where the ECO stage now routes again both nets of each router
marker between its nets and held wiring (`runs/release-1.2.rst`, Corner
spacing after the ECO). Nothing is pending in `signoff/pending`.

| target | limit or goal | release 1.1 | release 1.2 | run, commit | state |
|---|---|---|---|---|---|
| power, array with 16 tiles | 120.8 mW | 134.25 mW | 98.96 mW (26.3% less) | release-1.2-3 at afea93d | met |
| power, tile | 6.94 mW | 7.782 mW | 5.608 mW (27.9% less) | release-1.2-3 at e577f60, --release at 7a8b468 | met |
| power, top's own logic | reported | 9.737 mW | 9.230 mW (clock tree 2.982) | release-1.2-3 at afea93d | reported |
| setup slack, tile, SS | +5 ps | +18.7 ps | +18.0 ps | release-1.2-3 at e577f60 | met |
| hold slack, tile, FF | +5 ps | +10.5 ps | +14.2 ps | release-1.2-3 at e577f60 | met |
| setup slack, top, SS | +5 ps (limit 0) | +5.0 ps | +8.7 ps on the tiles' views (`count_issue` into tile (3, 3) `ctl_valid`) | release-1.2-3 at afea93d | met |
| hold slack, top | +5 ps (limit 0) | +5.4 ps | +13.1 ps (SS; FF +13.3 ps) | release-1.2-3 at afea93d | met |
| port skew, clock slew, top | 50.85 ps, 60 ps | 32.2 ps, 53.2 ps | 36.6 ps, 31.8 ps at TT | release-1.2-3 at afea93d | met |
| routing rules, top | none | none | pass (6 of 6 items) | release-1.2-4 at 45b46e5 | met |
| flat timing across the tiles | +5 ps | +10.7 / +5.3 ps | setup +5.7 ps at SS (lane count of tile (3, 1) into X1), hold +7.9 ps at FF | release-1.2-3, `make flat-timing` | met |
| skew over all flops of both levels | 100 ps | 86.5 ps at SS | 92.2 ps at SS, 68.8 ps at FF | release-1.2-3, `make array-skew` | met |
| static IR drop | 0.5% tile, 2% with the top | 0.31%; 1.33% | 0.30%; 1.03% VDD, 0.87% VSS over both levels | release-1.2-3, `make ir-total` | met |
| tile utilization, spares counted | 57% within 0.5 | 57.3% | 57.3% (0.27 points of spares) | release-1.2-3, `make final-targets` | met |
| SLVT share | 28% | tile 0.5%, top 2.1% | tile 0.1%, top 1.4% | release-1.2-3, `make final-targets` | met |
| outlines, pins, pin order | release 1.1's | | equal at both levels; 52 of 52 read-back checks | release-1.2-3, `make handoff` at afea93d | met |
| DRC, LVS, equivalence, bench, gate simulation, mutants | pass | pass | both levels pass; mutants tile 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20 | release-1.2-3 | met |
| scan, four-state reset | every chain shifts; pass | pass | tile 4 chains; top 21 chains, each shifted through; four-state pass | release-1.2-3 (`make array-scan-shift`, `make tile-scan-check`, `make four-state`) | met |
| spare cells | both levels | none | tile 12 groups (108 cells), top 41 groups (697 cells) | release-1.2-3 | met |

What changed, by level:

- Tile: operands that an operation ignores are held (B on a rotate-add or
  drain), a rotation path beside the multipliers lets the multipliers hold
  through rotate-adds and drains, the clock tree is built from BUFx4 and
  BUFx6f under BUFx10 roots without dummy loads, and power recovery runs
  after the tree with a 30 ps floor while port paths keep their sizes
  (`doc/specification.rst`, Workload power). The issue inputs keep their
  hold buffers off the trunk: register inputs move behind a buffer of
  their own, so that the far tile's setup at the top does not pay for the
  near T1 registers' hold (the view's setup at `ctl_code[0]` fell from
  61 to -20 ps). The final stage swaps the driver of any net near its slew
  limit to LVT (one inverter). Each lever's gain is in
  `runs/tile-lever-trials.rst`; the breakdown by unit before the change
  in `runs/power-breakdown.rst`, and after it in `runs/release-1.2.rst`.
- Top: release 1.1's tree and sizing, with the sequencer's issue registers
  clocked 25 ps early, far registers given copies of their gate by place,
  and registers far from their leaf moved to a nearer one of the same
  tree; the ECO stage repairs with 17 ps of setup and 13 ps of hold margin
  and reads the extraction again between rounds. Spare cells at both
  levels (`runs/spare-cells.rst`).

Open: nothing in `signoff/pending`. Noticed: flat setup +5.7 ps (tile
(3, 1) `lane_count` into X1) ends in a 134 ps delay cell that the top's ECO
hold repair added (`hold10991`), and leaves 0.7 ps over its target.

## Release 1.1: the counter clear ECO

Release 1.1 changes the top's function as an ECO on release 1.0's signed-off
top, and leaves the tile as released. A write of any value to ISSUED,
DRAINS, HAZARDS, STALLS or SATURATED sets all five counters to 0 at the
same compute edge, so software can measure one workload at a time without a
compute reset, and ID reads revision 0x02 (`doc/interface.rst`). Nothing
else changes: ports, pipeline, tile, resets, clocks, modes, scan and limits
are release 1.0's.

At commit ad212a3, `rtl/`, `tb/`, the flow scripts and the constraints
were release 1.0's, and the change was two patches in `eco/counter_clear/`
and an ECO stage, `flow/cbfp_array/counter_clear.tcl`, on release 1.0's
routed top. It masked the counters' own reset pins and the counter gates'
enables with the decoded clear, swapped the two revision bits' gates and
added the counter words to the bus slave's crossing decode. The changed
top signed off under `signoff/cbfp_array_counter_clear.toml` with release
1.0's limits and a `[frozen]` table. Release 1.2 carries the change in its
RTL, and the ECO stage, its configuration and patches have left the head.

Release 1.1 is commit ad212a3 (`runs/release-1.1.rst`). In a fresh clone
with an empty build folder (`counter-clear-3`), release 1.0's tile and top
were built by `make tile-final array-gds` started at 3e781f0, whose flow
inputs ad212a3 leaves as they were, and `make signoff` at ad212a3 took
them, built the ECO, and gave SIGNOFF PASS at `cbfp_tile` (28 checks), at
release 1.0's `cbfp_array` (30) and at `cbfp_array-counter_clear` (31,
record included). Its databases equal the
working build's byte for byte (the tile) and by DEF (both tops). `signoff
run --release` passed on the changed top (31 checks), and `make handoff`
passed all 52 read-back checks on it (`handoff-6`). The commits after
ad212a3 change only documents and run records.

Every project check of that run passed on both tops (19 of 19 steps in 2
hours 54 minutes, `runs/counter-clear-3.rst`).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| ECO: base cells moved, resized, removed | 0 | 0, 0, 0 | counter-clear-3 at ad212a3 | met |
| ECO: cells added, nets routed again | 11, 55 | 11, 51 | counter-clear-3 at ad212a3 | met |
| ports, pins, pin order, outline, clock tree, placement | as release 1.0 | 0 changes each; LEF and pin order byte for byte | counter-clear-3 at ad212a3; handoff-6 at 62efe85 | met |
| equivalence with the patched RTL's synthesis | every register | equiv and rtl pass | counter-clear-3 at ad212a3 | met |
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps, 30 ps uncertainty | top +5.0 ps, every mode; the clear's path +330 ps under the crossing's bound | counter-clear-3 at ad212a3 | met |
| hold, 8 ps uncertainty | 0 ps | top +5.3 ps at FF | counter-clear-3 at ad212a3 | met |
| flat timing across the tiles | 0 ps | setup +10.7 ps at SS, hold +5.3 ps at FF | counter-clear-3 at ad212a3, `make counter-clear-flat-timing` | met |
| skew over all flops of both levels | 100 ps | 86.5 ps at SS, 64.7 ps at FF | counter-clear-3 at ad212a3, `make counter-clear-skew` | met |
| static IR drop | 2% with the tile | 1.33% VDD, 1.17% VSS | counter-clear-3 at ad212a3, `make counter-clear-ir-total` | met |
| DRC, LVS, routing rules | clean | clean (DRC on the deck's sample of 224 of 1,120 windows) | counter-clear-3 at ad212a3 | met |
| function | bench on RTL and netlists | 11 runs pass, `test=counter_clear` among them, on the patched RTL, its synthesis and the ECO's netlist | counter-clear-3 at ad212a3 | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | counter-clear-3 at ad212a3 | met |
| scan, four-state reset | every chain shifts; pass | 21 top chains and 4 tile chains; three orders pass | counter-clear-3 at ad212a3 | met |
| utilization, outline, channels, SLVT share | as release 1.0 | unchanged (SLVT 2.1% of the top), `check_floorplan: passed` | counter-clear-3 at ad212a3, `make counter-clear-final-targets` | met |
| power | reported | 134.25 mW with its 16 tiles | counter-clear-3 at ad212a3 | reported |

The figures of every other target are release 1.0's below, since the tile
is the same database and the top changed only at the patch points.

Open in release 1.1, none of which a target or sign-off check fails on:

- Besides the 32 changed nets, the stage routes again the 20 held nets
  whose M1 or M2 wiring runs over a new gate, so that no held wire blocks
  a new pin. Two of them are clock leaf nets (`hclk` and counter 0's gated
  clock), whose cells and places stay. Skew over all flops is unchanged.
- One mutant in the new logic survives: the SATURATED counter's gate held
  open changes only power (`runs/mutants.rst`).
- The stage carries a copy of the release ECO stage's routing procedures,
  since the released script stays as it was.
- `make ci` takes 25 minutes, up from release 1.0's 23, most of it the
  tile's placement for the CI flow check.
- Release 1.0's open items below stand for the changed top too. Its
  smallest margin is still shift-mode hold at FF (+4.9 ps, `handoff-6`).

## Release 1.0

Release 1.0 is commit b0e39d1 (`runs/release-1.0.rst`). Both levels are
signed off. One `make signoff` from a clean checkout of commit 1559350
(run `array-route-7`) built both levels to GDS, the top through its ECO
stage, and gave SIGNOFF PASS at `cbfp_tile` (28 checks) and at
`cbfp_array` (30 checks), and every project check passed, in 4 hours 52
minutes at eight threads (`runs/array-route-7.rst`). `signoff run
--release` then gave SIGNOFF PASS at both levels on the same databases.
Every later commit leaves the inputs and commands of release 1.0's flow
stages as they were, so each builds the same databases (in the working
build every release stage stayed up to date across the counter clear
commits).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| compute clock at SS 0.63 V 100 C, 5% OCV | 1017 ps, 30 ps uncertainty | tile +18.7 ps; top +5.0 ps, every mode | array-route-7 at 1559350 | met |
| fabric clock `hclk` and scan shift | 500 MHz; 200 MHz | in the slack above; shift setup +445.2 ps at SS | array-route-7 at 1559350; handoff-5 at f5e09f7 | met |
| hold, 8 ps uncertainty | 0 ps | tile +10.5 ps; top +5.4 ps, both at FF | array-route-7 at 1559350 | met |
| flat timing across the tiles | 0 ps | setup +10.8 ps at SS (+30.3 top to tile, +98.6 tile to top); hold +5.4 ps at FF (+7.6 tile to top) | array-route-7 at 1559350, `make flat-timing` | met |
| skew over all flops of both levels | 100 ps | 86.5 ps at SS, 64.7 ps at FF | array-route-7 at 1559350, `make array-skew` | met |
| port skew, clock slew | 5% of the period, 60 ps | 32.2 ps; 53.2 ps | array-route-7 at 1559350 | met |
| slew | 320 ps, 120 ps at tile inputs | no pin over its limit | array-route-7 at 1559350 | met |
| tile utilization | 57% | 57.3% routed | array-route-7 at 1559350, `make final-targets` | met |
| tile outline | 1.05:1, 5,020 um2 | 71.442 x 68.040 um (1.050:1), 4,860.9 um2 | array-route-7 at 1559350 | met |
| array outline | 114,000 um2 | 347.274 x 317.520 um, 110,266 um2 | array-route-7 at 1559350 | met |
| channels between tiles | 10 um | 9.774 and 9.720 um | array-route-7 at 1559350 | met |
| SLVT share | 28% | tile 0.5%, top 2.1% | array-route-7 at 1559350, `make final-targets` | met |
| static IR drop | 0.5% tile, 2% with the top | tile 0.31%; top 1.02%; both 1.33% VDD, 1.17% VSS | array-route-7 at 1559350, `make ir-total` | met |
| DRC, LVS, routing rules | clean | both levels clean (the top's DRC on two of the deck's samples of 224 of its 1,120 windows, the second with `--seed 2`) | array-route-7 at 1559350 | met |
| throughput | 1 operation per cycle | 1.0 | bench `test=workload`, array-route-7 at 1559350 | met |
| drain latency | 12 cycles | 12 at worst, 7 without a hazard | bench, array-route-7 at 1559350 | met |
| results bit-exact against the model | every bit | bench and gate simulation pass at both levels | array-route-7 at 1559350 | met |
| scan | every chain shifts | 4 tile chains, 21 top chains, each shifted through | array-route-7 at 1559350, `make array-scan-shift` | met |
| power | reported | tile 7.78 mW, top 134.25 mW with its 16 tiles | array-route-7 at 1559350 | reported |

Closed: every target above, SIGNOFF PASS at both levels from one clean
checkout, `signoff run --release` at both levels, and the hand-off views of
the signed-off databases with all 52 read-back checks passing
(`runs/handoff-5.rst`). `make ci` passed on b0e39d1 (`runs/release-1.0.rst`).

Open, none of which a target or sign-off check fails on:

- Hold in shift mode at FF is the top's smallest margin, +4.9 ps in
  OpenSTA on the hand-off SPEF (`handoff-5`).
- The tile's and block's timing views carry the latest clock-to-output
  path only, so a core-level hold check sees register outputs later than
  they are. Hold across a level boundary is judged by flat timing
  (`doc/integration.rst`).
- `write_spef` leaves the slash unescaped in the names of nets that repair
  cloned from hierarchical ones. The hand-off SPEF escapes them, but the
  flow's own sessions on the hierarchical database still drop their
  parasitics (STA-1650 warnings in the ECO and hand-off sessions).
- `signoff` refuses `--release` together with `--record`, so the two run
  separately.
- The upper east part of the tile stays free of cells
  (`runs/cbfp_tile_routed.png`).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It checks the model and its vectors, runs the four-state reset simulation
and `signoff run --only lock,design,bench,coverage,mutants` on
`signoff/cbfp_array.toml` (the extra bench's directed runs included)
while the tile is placed beside them, then holds the placed tile to the
floorplan and scan targets and runs `signoff run --early` at both levels.
Each step's log is in `build/ci_steps/`. From a fresh clone at cc9aa97
with an empty HOME and an empty build folder it passed 6 of 6 steps in
16.9 minutes (1014 s), beside the tile's detailed route at eight threads. Other targets:

| target | what it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make array-place` | a level through placement |
| `make tile-power` | the tile's workload power at its clock tree, from a gate-level activity file (`POWER_ACTIVITY`) |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | both levels from RTL to GDS, the top through its ECO stage, `signoff run` at both levels, then the project's own checks; independent steps run side by side at pinned thread counts (`scripts/run_phases.sh`, logs in `build/steps/`) |
| `make ir-total`, `make final-targets`, `make flat-timing`, `make array-skew` | the project's own sign-off checks, one at a time |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, pin order and scan chains of both levels, each read back by the tool that integration uses (`make handoff-check`), and both levels' outlines, pins and pin order compared with release 1.1's (`flow/handoff/release-1.1/`) |

Releases 1.0, 1.1 and 1.2 build in a clean checkout of their own commits
(b0e39d1, ad212a3 and 45b46e5) with `make signoff`, and their views with
`make handoff` there.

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
| `tb/`, `tests/cases/` | the top-level testbench, the directed runs of the operand hold, and their generated vectors |
| `constraints/` | SDC by level, with both modes |
| `flow/`, `pins/` | flow settings and Tcl per level, pin order |
| `scripts/` | the project's own floorplan, scan, skew and flow checks, and the power breakdown and estimate |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | the run table, records and layout pictures |
