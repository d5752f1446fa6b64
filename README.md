# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU, one flat block
(`trs`) in ASAP7 at 800 MHz with APB registers on a 100 MHz clock. It walks
each binned scene's tile grid in super-tiles and Morton order, writes two
64-bit tile descriptors a cycle into 16 per-core queues, and lets a core
whose queue runs dry steal from the fullest queue of its window. A per-tile
scoreboard holds a later scene's tile back until every earlier scene has
finished it, and the ring tail returns each scene's parameter buffer in
order.

![Routed layout of route-p](runs/routed.png)

*Release 1.2 as routed in `route-p` with its timing ECO (`make pictures-routed`).*

## Targets

The first six rows are the specification's limits, locked in
`signoff/trs.limits.toml`, the next seven release 1.2's goals for power and
area (plan, Power), and the last seven the project's own checks. Release
1.0's figures come from `signoff-h-full` on `route-h`, release 1.2's from
`signoff-p` on `route-p` with its timing ECO, and the mainline's from
`signoff-q2` (`runs/signoff.csv`) on `route-q` with its timing ECO, or from
`make breakdown` and the own checks of `make signoff` on those databases;
`route-q`'s own checks ran one by one (run record Layout route-q). Release
1.2's DRC figure was found after its release.
Figures through the SRAM macros rest on typical-only views and are
estimates.

| Target | Limit or goal | Release 1.0 (figure and run) | Release 1.2 (figure and run) | Mainline (figure and run) |
|---|---|---|---|---|
| static IR drop | at most 3% per rail | 1.41% on VDD, 1.22% on VSS, `signoff-h-full` | 0.69% on VDD, 0.60% on VSS, `signoff-p` | 0.69% on VDD, 0.60% on VSS, `signoff-q2` |
| top routing layer | signals on M1 to M7, M8 and M9 for the GPU grid | routed on M1 to M7, `route-h` | routed on M2 to M7, `signoff-p` | routed on M2 to M7, `signoff-q2` |
| clocks | `clk` at 1.25 ns, `pclk` and scan shift at 10 ns, met in both modes | met, `signoff-h-full` | met, `signoff-p` | met, `signoff-q2` |
| walk of a 3840x2160 frame (`bench_walk_cycles`) | at most 4,100 cycles | 4,092, `signoff-h-full` | 4,092, `signoff-p` | 4,092, `signoff-q2` |
| queue access (`bench_access_cycles`) | at most 7 cycles | 6, `signoff-h-full` | 6, `signoff-p` | 6, `signoff-q2` |
| die area (`die_area_um2`) | 30,100 to 30,101 um2 (219.456 x 137.160 um) | 30,100.6 um2, `signoff-h-full` | 30,100.6 um2, `signoff-p` | 30,100.6 um2, `signoff-q2` |
| power at TT on the workload (`power_mw`) | at most 110 mW | 150.08 mW, `signoff-h-full` | 77.26 mW, `signoff-p` | 77.25 mW, `signoff-q2` |
| placed cells (`placed_cells`) | at most 56,000 | 59,700, `signoff-h-full` | 56,351, `signoff-p`: missed, listed in `signoff/pending` | 56,342, `signoff-q2`: missed, listed in `signoff/pending` |
| cell area (`cell_area_um2`) | at most 8,750 um2 | 8,926.6 um2, `signoff-h-full` | 8,658.9 um2, `signoff-p` | 8,658.4 um2, `signoff-q2` |
| setup slack at SS (`setup_slack_ns`) | at least 0.040 ns | 0.0652 ns, `signoff-h-full` | 0.0466 ns, `signoff-p` | 0.0400 ns (40.009 ps), `signoff-q2` |
| hold slack at FF (`hold_slack_ns`) | at least 0.004 ns | 0.0042 ns, `signoff-h-full` | 0.0045 ns, `signoff-p` | 0.0038 ns, `signoff-q2`: missed, listed in `signoff/pending` |
| hold buffers (`make breakdown`) | at most 2,000 | 3,818, `route-h` | 2,495, `route-p`: missed, listed in `signoff/pending` | 2,481, `route-q`: missed, listed in `signoff/pending` |
| standard-cell power at TT (`make breakdown`) | at most 13.0 mW | 13.96 mW, `route-h` and `signoff-h-full` | 9.93 mW, `route-p` and `signoff-p` | 9.93 mW, `route-q` and `signoff-q2` |
| clk insertion delay at SS and FF | at most 350 ps | 323.0 ps and 231.2 ps, `route-h` | 310.7 ps and 220.6 ps, `route-p` | 311.9 ps and 218.8 ps, `route-q` |
| clk skew at SS and FF | at most 80 ps | 47.3 ps and 45.2 ps, `route-h` | 52.8 ps and 45.3 ps, `route-p` | 55.9 ps and 45.8 ps, `route-q` |
| scan shift and capture | every chain | pass on all 24 chains, `route-h` | pass on all 24 chains, `route-p` | pass on all 24 chains, `route-q` |
| four-state reset check | no control output unknown | pass on the routed and synthesized netlists, `route-h` | pass on the routed and synthesized netlists, `route-p` | pass on the routed and synthesized netlists, `route-q` |
| floorplan and scan check | Vt mix, cells, macros, utilization, pins, layers, chains | pass, `route-h` | pass, `route-p` | pass, `route-q` |
| models check | every port arc within 2 ps or 2% of the block's, whichever is larger | pass at SS and FF, `route-h` | pass at SS and FF, `route-p` | pass at SS and FF, `route-q` |
| whole-die DRC on M1 to M9 and V1 to V9 (`make check-drc`) | no marker but of the two rules that the kit's cells break | not run | not run; M6.W.3 on the `clk` pin, outside the sign-off's sample | fails: 12,640 gaps of the kit's M1.S.2, M1.S.5 and M3.S.2, `drc-q`: missed, listed in `signoff/pending`; the deck's part stopped after 48 min, before it ended |

Release 1.2 keeps 1.0's outline, pins and pin order: `make signoff`
compares the rebuilt LEF and pin order with `handoff/1.0/`, and they were
equal for `route-p` (integration notes, Release 1.2). The mainline draws
the `clk` pin 0.032 um tall where 1.0 to 1.2 drew it 0.064 um, against
the kit's rule M6.W.3, on the same centre; the comparison holds every
other pin to 1.0's (`handoff/pins_since_1.0.txt`).

## Releases

| Release | Commit | Database and sign-off | Rebuild |
|---|---|---|---|
| 1.0 | `6bc51bb` | `route-h`, **SIGNOFF PASS** in `signoff-h-full` and the release run `signoff-h-release2` | `git checkout 6bc51bb`, then `make signoff THREADS=14` |
| 1.1 | `31bbe7e` | `eco-c`, an ECO on `route-h`, **SIGNOFF PASS** in the release run `signoff-eco-release` | `git checkout 31bbe7e`, then `TRS_ECO_SIGNOFF_ARGS=--release make signoff THREADS=14`, which builds 1.0, draws the ECO on it and signs off both |
| 1.2 | `6a54a79` | `route-p` with its timing ECO (`eco/timing-route-p.tcl`), recorded by `signoff-p` (`runs/signoff.csv`), **SIGNOFF PASS** in the release run `release-p2` from a fresh clone (`release-p1` at `3609c5e` failed on three planted faults). `route-n`, the layout before four RTL repairs, was signed off at `c67f2a4` and never released | `git checkout 6a54a79`, then `TRS_SIGNOFF_ARGS=--release make signoff THREADS=14` |

The repository carries no tags, so a release is named by its commit. The
views that the GPU top level holds stay in `handoff/` as released: 1.0's
in `handoff/1.0/`, 1.1's in `handoff/1.1/` and 1.2's in `handoff/1.2/`.
The top of `handoff/` holds the mainline's views, which correct 1.2's
`clk` pin and are not yet released
(integration notes, Views of each release). How each release was built and
signed off is in run records Releases and Release 1.2 build.

## Open

* Release 1.2's GDS and LEF draw the `clk` pin 0.064 um tall on M6, which
  breaks the kit's rule M6.W.3; the sign-off's sample of windows missed
  it. The mainline draws it 0.032 um tall on `route-q`, a new layout that
  gives SIGNOFF OPEN in `signoff-q3`, with the hold goal below open, and is
  not released (run record Layout route-q).
* On the mainline's `route-q`, `make check-drc` finds gaps that break the
  kit's spacing rules at short edges: on M1 where the router's via ends
  land on cells' pins (M1.S.2 and M1.S.5), and on M3 between the supply
  grid's via stacks and signal wires on the next track (M3.S.2). The
  router holds the technology LEF's 18 nm spacing, which does not hold
  these rules. They stand in `signoff/pending` with their counts, and
  `make signoff`'s step `drc_full` fails on them.
* Release 1.2's goal of 4 ps of hold slack is met by `route-p` but missed
  by `route-q` with its timing ECO (3.8 ps at one scan input) and stands in
  `signoff/pending`. Its setup goal of 40 ps is met by 0.009 ps.
* Two of release 1.2's goals are missed after three attempts each and
  stand in `signoff/pending` with their figures and causes: placed cells
  (56,351 against 56,000) and hold buffers (2,495 against 2,000). Most
  hold buffers sit one to a pin on the macros' inputs, whose typical view
  asks 50 ps of hold at every corner.
* A completion's write into the scoreboard has no short bound. Hits on its
  word just before its turn send the word to the back of its tag's
  round-robin (up to about 3,000 cycles without repeats, derived), and a
  repeat of a waiting tile counts as a hit, so a stream of repeats holds
  the word's write-back, and with it the scene's retirement, for as long
  as it goes on. A word that the walker is held on is written back first,
  so hold-back does not wait on the repeats (interface, Completions). This
  was found by reading the RTL and in a scratch simulation, and the design
  is unchanged.
* The clock tree is balanced on a placement estimate that cannot see a
  detour of a trunk net at global route. One such detour put `route-m`
  over the insertion limit on the global routes (run record Release 1.2
  build); `make check-tree` catches it before routing.
* The timing ECO's cell placement looks for free sites only within 20 um
  of rows around its anchor, so a cell can land far along the row. Its
  first form on `route-p` did so and broke the slew limit, which the
  sign-off caught.
* The sign-off's `drc` reads the GDS in a sample of 10 um windows, a fifth
  of the die, and the flow's deck that it runs leaves out the kit's
  spacing rules between a tip and a side, and between tips of two widths,
  on M1 to M3 (S.2, S.5), and tests the even-width rule of M4 to M7 (W.3)
  only on short shapes. This stands in `signoff/pending` as a `tool:` row.
  `make check-drc` (step `drc_full` of `make signoff`) stands in on the
  layers that the flow draws, M1 to M9 and V1 to V9: the same deck on the
  whole die and those rules in `scripts/own_rules.drc` (verification,
  Whole-die DRC). The two rules of the deck that the kit's own cells break
  on those layers are counted there, not judged, and the layers below M1,
  which only the kit's cells draw, are left to the sign-off's windows.
* The planted faults of `signoff/trs.toml` need a routed database and run
  only in a release run.
* The mutant draws leave survivors, each recorded as equivalent or
  untestable with its reason (verification, Mutants). The gate activity
  check (`make gate-activity`) catches the one of them that holds a clock
  gate open.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and `signoff`, the installed sign-off command, which alone
judges the block. Only `SIGNOFF PASS` from `signoff` counts as signed off.
Its `drc` cannot serve the whole die (Open), so `make check-drc` stands in
for it there, as the smallest own check.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (below) |
| `make bench`, `make mutants` | `signoff run` of lock, design and bench, and the same with the mutants |
| `make gate-activity` | every clock gate's open cycles on the workload run against `tests/gates/baseline.tsv` |
| `make model` | both protocol models under rumur, outside CI |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow in `build/trs`, up to placement, tree, global route, routing and GDS |
| `make signoff` | from a clean checkout, the flow to GDS, the timing ECO if the Makefile names one, the views, the sign-off run, the own checks and `make breakdown --goals`. Every step runs, and it fails if any failed. `TRS_SIGNOFF_ARGS` adds options to the sign-off run (`--record` writes the figures to `runs/signoff.csv`, `--release` makes a release run) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make handoff` | the views, with the LEF, pin order and both Liberty models copied to `handoff/` |
| `make gatesim` (`make xcheck`, `make scan-sim`), `make check-clocks`, `make check-layout`, `make check-model` | the own checks alone, on the routed results. `make check-model` compares both Liberty models in `build/views` with the routed block's port timing. They take the release's flow variant (`make print-variant`: `base`, the flow's own, or `eco` when a timing ECO is named); `VARIANT=<variant>` runs a check on another variant's database |
| `make check-tree` | the clock check on the global routes' estimate |
| `make check-drc` | the release's routed GDS against the kit's rules on the whole die, M1 to M9 and V1 to V9: the flow's KLayout deck and `scripts/own_rules.drc`, into `build/drc_full_<variant>` |
| `make timing-eco` | the release's timing ECO, where the Makefile's `TIMING_EDITS` names one, on the flow's routed database, into the flow variant `eco`, which the checks, views and sign-off then take: `eco/timing-route-p.tcl` for the current layout. `eco/timing-1.2.tcl`, `route-n`'s ECO, runs in `make signoff` at `923a8d4` |
| `make eco EDITS=<script>` | the routed ECO stage: the edit script on `build/`'s routed database (or `ECO_START`), to GDS in the flow variant `ECO_VARIANT` (`change` by default) |
| `make eco-regression RELEASE_1_0_DB=<6_final.odb>` | release 1.1's edits on release 1.0's routed database, which must give release 1.1's DEF |
| `make breakdown` | cells, area and power by class and unit from the routed database and the sign-off run in `build/signoff/full`; `BREAKDOWN_ARGS=--goals` also judges the hold-buffer and standard-cell power goals |
| `make pictures`, `make pictures-grt`, `make pictures-routed`, `make pictures-eco` | the pictures in `runs/` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then the gate activity check,
the view comparison on its bad inputs (`tests/views/bad_inputs.sh`), the
whole-die DRC check on its bad inputs (`tests/drc/bad_inputs.sh`), a check
of the placed database against its constraints, macros and supplies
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
| `handoff/` | pin order, block abstract and Liberty models of the mainline, of releases 1.0, 1.1 and 1.2 in `handoff/1.0/`, `handoff/1.1/` and `handoff/1.2/`, and the pin shapes changed since 1.0 |
| `eco/`, `tests/` | the routed ECO stage and the timing ECOs of `route-p` and `route-n`, the extra benches of directed cases and of the cycle counts at the ports, the walk tables, the release run's planted faults, the ECO stage's regression case and the view comparison's bad inputs |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `build/` | every result, rebuilt from the committed files (a flow stage reruns when the content of its inputs changes) |
