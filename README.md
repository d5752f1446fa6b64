# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU, one flat block
(`trs`) in ASAP7 at 800 MHz with APB registers on a 100 MHz clock. It walks
each binned scene's tile grid in super-tiles and Morton order, writes two
64-bit tile descriptors a cycle into 16 per-core queues, and lets a core
whose queue runs dry steal from the fullest queue of its window. A per-tile
scoreboard holds a later scene's tile back until every earlier scene has
finished it, and the ring tail returns each scene's parameter buffer in
order.

![Routed layout of route-h](runs/routed.png)

*Release 1.0 as routed in `route-h` (`make pictures-routed`).*

## Targets

The first six rows are the specification's limits, locked in
`signoff/trs.limits.toml`, the next seven release 1.2's goals for power and
area (plan, Power), and the last six the project's own checks. Release
1.0's figures come from `signoff-h-full` on `route-h` (`runs/signoff.csv`)
or from `make breakdown` and the own checks on that database. Figures
through the SRAM macros rest on typical-only views and are estimates.

| Target | Limit or goal | Release 1.0 (figure and run) | Release 1.2 (figure and run) |
|---|---|---|---|
| static IR drop | at most 3% per rail | 1.41% on VDD, 1.22% on VSS, `signoff-h-full` | not yet measured |
| top routing layer | signals on M1 to M7, M8 and M9 for the GPU grid | routed on M1 to M7, `route-h` | not yet measured |
| clocks | `clk` at 1.25 ns, `pclk` and scan shift at 10 ns, met in both modes | met, `signoff-h-full` | not yet measured |
| walk of a 3840x2160 frame (`bench_walk_cycles`) | at most 4,100 cycles | 4,092, `signoff-h-full` | not yet measured |
| queue access (`bench_access_cycles`) | at most 7 cycles | 6, `signoff-h-full` | not yet measured |
| die area (`die_area_um2`) | 30,100 to 30,101 um2 (219.456 x 137.160 um) | 30,100.6 um2, `signoff-h-full` | not yet measured |
| power at TT on the workload (`power_mw`) | at most 110 mW | 150.08 mW, `signoff-h-full` | not yet measured |
| placed cells (`placed_cells`) | at most 56,000 | 59,700, `signoff-h-full` | not yet measured |
| cell area (`cell_area_um2`) | at most 8,750 um2 | 8,926.6 um2, `signoff-h-full` | not yet measured |
| setup slack at SS (`setup_slack_ns`) | at least 0.040 ns | 0.0652 ns, `signoff-h-full` | not yet measured |
| hold slack at FF (`hold_slack_ns`) | at least 0.004 ns | 0.0042 ns, `signoff-h-full` | not yet measured |
| hold buffers (`make breakdown`) | at most 2,000 | 3,818, `route-h` | not yet measured |
| standard-cell power at TT (`make breakdown`) | at most 13.0 mW | 13.96 mW, `route-h` and `signoff-h-full` | not yet measured |
| clk insertion delay at SS and FF | at most 350 ps | 323.0 ps and 231.2 ps, `route-h` | not yet measured |
| clk skew at SS and FF | at most 80 ps | 47.3 ps and 45.2 ps, `route-h` | not yet measured |
| scan shift and capture | every chain | pass on all 24 chains, `route-h` | not yet measured |
| four-state reset check | no control output unknown | pass on the routed and synthesized netlists, `route-h` | not yet measured |
| floorplan and scan check | Vt mix, cells, macros, utilization, pins, layers, chains | pass, `route-h` | not yet measured |
| models check | every port arc within 2 ps or 2% of the block's, whichever is larger | pass at SS and FF, `route-h` | not yet measured |

## Releases

| Release | Commit | Database and sign-off | Rebuild |
|---|---|---|---|
| 1.0 | `6bc51bb` | `route-h`, **SIGNOFF PASS** in `signoff-h-full` and the release run `signoff-h-release2` | `git checkout 6bc51bb`, then `make signoff THREADS=14` |
| 1.1 | `31bbe7e` | `eco-c`, an ECO on `route-h`, **SIGNOFF PASS** in the release run `signoff-eco-release` | `git checkout 31bbe7e`, then `TRS_ECO_SIGNOFF_ARGS=--release make signoff THREADS=14`, which builds 1.0, draws the ECO on it and signs off both |
| 1.2 | not yet released | in progress, not routed: `grt-k` reached global route with the 1.2 changes and meets the conditions for a detailed route (run record Release 1.2 build) | at head, `make signoff THREADS=14` |

The repository carries no tags, so a release is named by its commit. The
views that the GPU top level holds stay in `handoff/` as released, 1.0's at
its top and 1.1's in `handoff/1.1/` (integration notes, Views of each
release). How each release was built and signed off, and what the mainline
has measured so far, is in run record Releases.

## Open

* Release 1.2 has no routed database. Its changes (plan, Macro clock gates
  and Power) have reached global route in `grt-k`: no overflow, setup
  +102.7 ps and hold +15.0 ps, and the clock check on the global routes
  passes (336.2 ps of insertion and 55.7 ps of skew at SS). None of the
  1.2 goals has a measured figure yet, and the power goal rests on the
  workload's access rates and the kit's typical macro views.
* The hold-buffer goal (at most 2,000) is out of reach of the write-clock
  lead alone: `grt-k` has 2,492 at global route. Its cell count
  extrapolates to about 56,290, over the goal of 56,000 (run record
  Release 1.2 build).
* The spine gate's twin (`TRS_SPLIT_GATES`) has not yet met sign-off's
  equivalence check.
* `grt-l`, with the queue's write register left out, met the cell and
  area goals at global route but not the hold-buffer goal, and is not
  taken yet.
* Until the mainline is routed, the four `rebuilt` items stand in
  `signoff/pending`, since `handoff/` keeps 1.0's views, and
  `runs/signoff.csv` holds only 1.0's and 1.1's figures.
* The planted faults of `signoff/trs.toml` need a routed database and run
  only in a release run.
* The mutant draws leave survivors, each recorded as equivalent or
  untestable with its reason (verification, Mutants). The gate activity
  check (`make gate-activity`) catches the one of them that holds a clock
  gate open.
* In 1.0, hold at FF is +4.2 ps after extraction, from +14.2 ps at global
  route.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and `signoff`, the installed sign-off command, which alone
judges the block. Only `SIGNOFF PASS` from `signoff` counts as signed off.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (below) |
| `make bench`, `make mutants` | `signoff run` of lock, design and bench, and the same with the mutants |
| `make gate-activity` | every clock gate's open cycles on the workload run against `tests/gates/baseline.tsv` |
| `make model` | both protocol models under rumur, outside CI |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow in `build/trs`, up to placement, tree, global route, routing and GDS |
| `make signoff` | from a clean checkout, the flow to GDS, the views, the sign-off run and the own checks. Every step runs, and it fails if any failed. `TRS_SIGNOFF_ARGS` adds options to the sign-off run (`--record` writes the figures to `runs/signoff.csv`, `--release` makes a release run) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make handoff` | the views, with the LEF, pin order and both Liberty models copied to `handoff/` |
| `make gatesim` (`make xcheck`, `make scan-sim`), `make check-clocks`, `make check-layout`, `make check-model` | the own checks alone, on the routed results. `make check-model` compares both Liberty models in `build/views` with the routed block's port timing. `VARIANT=<variant>` runs a check on another flow variant's database, such as an ECO's |
| `make check-tree` | the clock check on the global routes' estimate |
| `make eco EDITS=<script>` | the routed ECO stage: the edit script on `build/`'s routed database (or `ECO_START`), to GDS in the flow variant `ECO_VARIANT` (`eco` by default) |
| `make eco-regression RELEASE_1_0_DB=<6_final.odb>` | release 1.1's edits on release 1.0's routed database, which must give release 1.1's DEF |
| `make breakdown` | cells, area and power by class and unit from the routed database and the sign-off run in `build/signoff/full`; `BREAKDOWN_ARGS=--goals` also judges the hold-buffer and standard-cell power goals |
| `make pictures`, `make pictures-grt`, `make pictures-routed`, `make pictures-eco` | the pictures in `runs/` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then the gate activity check,
a check of the placed
database against its constraints, macros and supplies
(`flow/check_placed.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. It ends with a count of passed and failed steps.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `rtl/`, `tb/` | SystemVerilog, one module per file with `trs.sv` the top, and the top-level testbench, the reset and scan benches and our macro and flop models |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/`, `flow/` | `func.sdc` and `shift.sdc`, and the OpenROAD-flow-scripts configuration with the project's hooks |
| `scripts/`, `signoff/` | CI, `make signoff`, the own checks, hand-off views and pictures, and the sign-off configuration, locked limits and pending list |
| `handoff/` | pin order, block abstract and Liberty models of release 1.0, and of release 1.1 in `handoff/1.1/` |
| `eco/`, `tests/` | the routed ECO stage, and the walk tables, the release run's planted faults and the ECO stage's regression case |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `build/` | every result, rebuilt from the committed files (a flow stage reruns when the content of its inputs changes) |
