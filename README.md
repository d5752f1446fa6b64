# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU. It walks each binned
scene's tile grid in super-tiles and Morton order, writes two 64-bit tile
descriptors a cycle into 16 per-core queues on two-port register-file macros,
lets a core whose queue runs dry steal from the fullest queue of its window
through a crossbar, holds a later scene's tile back on a per-tile scoreboard
of four single-port SRAMs, and returns each scene's parameter buffer on the
ring tail in order. It is one flat block, `trs`, in ASAP7 at 800 MHz, with
APB registers on a 100 MHz clock.

![Routed layout of route-g](runs/routed.png)

The block is **not signed off**. `route-g` (RTL of `7a73130`, flow of
`d6dd9c2`) was built by `make signoff THREADS=14 TRS_SIGNOFF_ARGS=--record`
from a clean checkout with `build/` empty. Its detailed route ended clean
after 6 passes in 2 h 45 min (route-f: 6 violations after 30 passes in
4 h 34 min). Its whole sign-off run (`signoff-g-full`, `runs/signoff.csv`)
met setup (+59.5 ps) and hold (+1.4 ps) at every corner, with no
electrical, DRC or routing violation and sign-off's clocks check passing;
it failed only on the four pending rows of `route-f`'s misses, which no
longer fail and are removed, and on the committed hand-off views, which are
now `route-g`'s. The second sign-off run with these (`signoff-g-full2`, `signoff run signoff/trs.toml -j 14 --record`, same checkout and database) gave **SIGNOFF PASS**: 29 passed; frozen, antenna, levels, faults and record not applicable. The release run (`--release`) has not been made.
What stays open: the project's own clock check fails at SS, **clk insertion
delay 436.4 ps against 350 ps** (skew 51.9 ps passes; FF 289.0 ps and
50.2 ps pass), where `route-f` read 334.0 ps. The cause has not been
measured: the four root repeaters, and the tree wires now routed at the
default width, are the changes in the clock tree since `route-f`.
`route-g`'s figures are in `runs/route.rst` (section route-g); the table
of targets below still shows `route-f`'s figures where it names it.

`route-f` carries the fixes for `route-b`'s classes of miss: a reworked
floorplan with the scoreboard pairs at the west strip's north and south
edges, slot clock gates that open on the merge registers, timing margins
at global route set from `route-b`'s measured gap, `test_mode` buffered
after the tree, a clock tree with wide trunk wires and no stray sinks, scan
chains stitched clock gate by clock gate and repaired to a hold margin of
their own, a power grid with supply pins every 10.8 um on M8 and M9, and
each `scan_out` buffer at its pin. Its detailed route ran to the flow's
bound of 30 passes in 4 h 34 min on 14 threads and left 6 violations, all
`Rect Only` on wide clock wires (`runs/route.rst`).

RTL freeze is at `a9449af`. The outline is fixed since then (die 219.456 x
137.160 um, core 217.296 x 135.000 um, see the plan's Floorplan section), and
the pin order (`handoff/trs_pins.txt`) and the block abstract
(`handoff/trs.lef`) for the GPU top level are committed, and so are the
Liberty models at SS and FF, all written from `route-f`'s routed database
by `make handoff` (`handoff/trs_slow.lib`, `handoff/trs_fast.lib`). Against
`route-b`'s, which were delivered before, the signal pins are unchanged and
only the supply pins moved, with the new grid (33 VDD and 34 VSS shapes on
M8 and M9 against 17 and 18). The sign-off compares each with the one
rebuilt from the routed database; `signoff-f-full` ran before they were
copied and so failed `rebuilt` against `route-b`'s. `make check-model`
finds every setup and hold arc of `route-f`'s models equal to the block's
own timing, and every clock-to-output arc within its tolerance at both
corners (worst 7.3 ps early at FF on `dispatch_valid[8]`, within 2%), now
that each `scan_out` buffer sits at its pin (see the integration notes,
Timing models). Two RTL
changes have been made since the freeze, each for a failing check. The
four-state reset simulation found X in three descriptor bits from the
walker's unreset position registers, which are now cleared in reset
(`de7c6d1`; `route-c`'s synthesized and globally routed netlists pass).
Sign-off's setup check on `route-b` failed by 91.9 ps at the enables of the
scoreboard's slot clock gates (`signoff-b-full`, 12 endpoints), whose clock
runs some 110 ps ahead of their registers; the slot gates now open on the
merge registers alone and the slot search drives the register inputs
(`7a73130`; `fp-b`: worst clock path at global route +72.5 ps, against
+13.2 ps at the gate enables in `fp-a`). Bench, coverage and mutants pass
on it unchanged (27 of 30, 15 of 20).

## Targets

Measured on `route-f` (the RTL of `7a73130`, the flow of `d097367`), in its
whole sign-off run `signoff-f-full` unless another run is named. Each run
is recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +54.3 ps at SS, extracted | `signoff-f-full` |
| hold | met at FF, 10 ps uncertainty | **-19.1 ps** at FF (128 endpoints: 54 SI, 44 D, 30 queue-macro inputs), -13.3 ps at TT, -11.6 ps at SS, extracted | `signoff-f-full` |
| walk of a 3840x2160 frame | at most 4,100 cycles | 4,092 | `signoff-f-full` |
| queue access | at most 7 cycles | 6 at every port, own queue and farthest queue | `signoff-f-full` |
| completions | two a cycle | 2.00 a cycle over 14 open words | bench run `drift` |
| cells | about 48,000 placed | 57,883 placed, 59,144 routed without fill, decap and taps (51,325 synthesized) | `route-f` |
| steal window | 4 to 16, nearest 48,000 cells | 4 | `synth-w8`, `synth-w4` |
| outline | 1.6 to 1 from 48% | 219.456 x 137.160 um die, 48.0% placed, 50.9% routed | `route-f` |
| pins | cores 0-7 north, 8-15 south, in order; the rest west | floorplan check passes | `route-f` |
| Vt mix | SLVT at most 32% of cells | 10.1% | `route-f` |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 334.0 ps at SS, 235.8 ps at FF, routed and extracted | `route-f` (`scripts/check_clocks.tcl`) |
| skew | within 80 ps | 50.4 ps at SS, 41.3 ps at FF, routed and extracted | `route-f` (`scripts/check_clocks.tcl`) |
| layers | signals on M1 to M7 | routed on M1 to M7 | `route-f` |
| static IR drop | within 3% per rail | 1.41% on VDD, 1.22% on VSS | `signoff-f-full` |
| electrical | no slew, capacitance or fanout violation | **11 pins over the slew limit** at SS (365.5 ps against 320 ps) | `signoff-f-full` |
| DRC and routing | no class of error beyond a stock block's | **2 markers each of M4.AUX.3 and M4.W.3** on one wide clock wire; **6 Rect Only** in the routing check on that wire and on `pclk` | `signoff-f-full` |
| power | | 150.1 mW, sign-off's estimate | `signoff-f-full` |
| coverage | 90% of lines and branches | passes | `signoff-f-full` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 75% (27 of 30, 15 of 20) | `signoff-f-full` |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: routing, drc open on the same wire, slack and electrical open; ir, clocks and rebuilt failed only on rows and views since brought up to date | `signoff-f-full` |

The design is one flat level, so the sign-off's timing is already flat and
no separate flat timing run is needed.

## Sign-off

`signoff` is the installed sign-off command, and only its `SIGNOFF PASS`
counts. Its whole run on `route-f` (`signoff-f-full`, `runs/signoff.rst`,
figures in `runs/signoff.csv`), which `make signoff` ran with `--record`:

| Checks | Result |
|---|---|
| lock, placement, size, structure, grid, design, crossings, equiv, macros, bench, parasitics, corners, coverage, lvs, power, exceptions, constrained, sdc, gatesim, rtl, mutants, goals | pass (22) |
| slack, electrical | open, each with its row in `signoff/pending`: hold -19.1 ps at FF on 128 endpoints; 11 pins over the slew limit |
| routing, drc | fail, now with rows in `signoff/pending`: 6 `Rect Only` on two wide clock wires, and 2 markers each of M4.AUX.3 and M4.W.3 on one of them |
| ir, clocks | fail only on the pending rows `trs:ir` and `trs:clocks` of `route-b`, which nothing failed under; the rows are removed |
| rebuilt | fail against `route-b`'s hand-off views; `make handoff` then copied `route-f`'s, and `signoff run --only lock,design,rebuilt` passes on them |
| antenna, frozen, levels, faults, record | not applicable (the kit has no antenna rules, nothing is frozen, there is no lower level, the faults are planted only at a release, the run wrote the record) |

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs them after it:

| Check | Script | Result on `route-f` |
|---|---|---|
| scan shift and capture through all 24 chains | `scripts/scan_sim.sh` | pass on the routed netlist |
| four-state reset, no control output unknown | `scripts/xcheck.sh` | pass on the routed and the synthesized netlists |
| clock insertion and skew at SS and FF | `scripts/check_clocks.tcl` | pass: 334.0 ps and 50.4 ps at SS, 235.8 ps and 41.3 ps at FF |
| Vt mix, cell count, macro count, utilization, pin sides and order, layers, scan chains | `scripts/check_floorplan.tcl` | pass |
| Liberty models against the block's port timing | `scripts/check_model.tcl` | pass at SS and FF |

The own checks were run on `route-f`'s routed results beside the sign-off
run, with the same commands as `make signoff`. `make signoff` ran them
again after the sign-off run; the session ended while it did, after
`xcheck_final`, `xcheck_synth`, `scan_sim` and `clocks_slow` had passed
again and before `clocks_fast`, `layout` and `model`, so its own summary
line was not written. Each own check was seen to fail on a planted fault (the verification
document lists them for the simulations, `runs/signoff.rst` the others).
The port-register spread of the design review's finding R13 is the
sign-off's own `clocks` check, so no script of ours repeats it.

The flow has a routed ECO stage before fill (`flow/eco.tcl`, `make finish
TRS_ECO=1`), which repairs the extracted timing, takes the nets of the
router's last violations to the default rule, and routes again only the
nets that it changed. On `route-b` (`eco-b`) and on `route-f` (`eco-f`)
its repairs ran and its detailed route did not finish: on `route-f` the
router's passes took about 40 minutes each and it stopped three times with
`DRT-1231` (`runs/route.rst`). There are no routed figures after the ECO
yet, and the stage stays off by default and out of `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (`plan.rst`), interface specification (`interface.rst`), design review (`design_review.rst`), verification (`verification.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `trs.sv` is the top |
| `tb/` | the top-level testbench, the reset and scan benches, and our macro and flop models |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | walk tables written by `model/trs_model.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | CI, `make signoff`, the own checks, hand-off views and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `handoff/` | pin order, block abstract and Liberty models for the GPU top level |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
OpenROAD, KLayout and `signoff`, the installed sign-off command, which alone
judges the block. Only `SIGNOFF PASS` from `signoff` counts as signed off.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (below) |
| `make bench` | `signoff run` of lock, design and bench |
| `make mutants` | the same with the mutants |
| `make model` | both protocol models under rumur, outside CI |
| `make place`, `make cts`, `make route`, `make finish` | the flow in `build/trs`, up to placement, tree, routing and GDS |
| `make signoff` | from a clean checkout: flow to GDS, views, the full sign-off run and the own checks; every step runs, and it fails if any failed; `TRS_SIGNOFF_ARGS=--record` writes the sign-off figures to runs/signoff.csv |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make handoff` | the views, and the LEF, pin order and both Liberty models copied to `handoff/` |
| `make gatesim`, `make check-clocks`, `make check-layout` | the own checks alone, on the routed results |
| `make check-model` | both Liberty models in `build/views` against the routed block's port timing |
| `make pictures`, `make pictures-routed` | the pictures in `runs/` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then a check of the placed
database against its constraints, macros and supplies
(`flow/check_placed.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. It ends with a count of passed and failed steps.

The build folder `build/` holds every result and is rebuilt from the
committed files. A flow stage reruns when the content of its inputs changes.
