# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU. It walks each binned
scene's tile grid in super-tiles and Morton order, writes two 64-bit tile
descriptors a cycle into 16 per-core queues on two-port register-file macros,
lets a core whose queue runs dry steal from the fullest queue of its window
through a crossbar, holds a later scene's tile back on a per-tile scoreboard
of four single-port SRAMs, and returns each scene's parameter buffer on the
ring tail in order. It is one flat block, `trs`, in ASAP7 at 800 MHz, with
APB registers on a 100 MHz clock.

![Placed layout after the clock tree](runs/placed.png)

The block is **not signed off**. This is the first pass of the
implementation: scan stitching, clock tree, hold repair and global routing
come from `make`, but the detailed routing of `route-b` had not finished (84
violations left after six passes), so there is no routed database, GDS or
whole sign-off run yet. Every check that
is not met or not yet run is listed with its figure in `signoff/pending`, and
the runs are recorded in `runs/`.

RTL freeze is at `a9449af`. The outline is fixed since then (die 219.456 x
137.160 um, core 217.296 x 135.000 um, see the plan's Floorplan section), and
the pin order (`handoff/trs_pins.txt`) and the block abstract
(`handoff/trs.lef`) for the GPU top level are committed. Both were generated
from `route-b`'s placed database by the scripts that `make views` runs, and
the sign-off compares them with the rebuilt ones. A later RTL change needs a
reason from a report, a review or a failing test; the four-state simulation
has given one (below).

## Targets

Measured on the RTL freeze and the flow of `fdc6394`. Each figure names its
run, recorded in `runs/`. `route-b` is the run of that flow, up to global
routing and three passes of detailed routing, and `signoff-b-function` the
partial sign-off run of the function checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS -2.8 ps, TNS -16.7 ps, the flow's estimate after global-route repair; not yet extracted | `route-b` |
| hold | met at FF, 10 ps uncertainty | repaired to a 10 ps margin with 7,558 buffers (HB delay cells); not yet extracted | `route-b` |
| walk of a 3840x2160 frame | at most 4,100 cycles | 4,092 | `signoff-b-function` |
| queue access | at most 7 cycles | 6 at every port, own queue and farthest queue | `signoff-b-function` |
| completions | two a cycle | 2.00 a cycle over 14 open words | bench run `drift` |
| cells | about 48,000 placed | 53,030 placed, 63,019 after the clock tree and hold repair (51,399 synthesized) | `route-b` |
| steal window | 4 to 16, nearest 48,000 cells | 4 | `synth-w8`, `synth-w4` |
| outline | 1.6 to 1 from 48% | 219.456 x 137.160 um die, 48.0% placed, 52.2% after repair | `route-b` |
| pins | cores 0-7 north, 8-15 south, in order; the rest west | floorplan check passes | `route-b` |
| Vt mix | SLVT at most 32% of cells | 10.4% | `route-b` |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | **413.5 ps** at SS, 313.6 ps at FF (estimated parasitics) | `route-b` |
| skew | within 80 ps | **114.2 ps** at SS, 97.0 ps at FF | `route-b` |
| layers | signals on M1 to M7 | routed on M2 to M7 (global route) | `route-b` |
| static IR drop | within 3% per rail | not run, no routed database yet | |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-b-function` |
| mutants | 85% of 30, 70% of 20 in control | 90% and **60%** | `signoff-b-function` |
| sign-off | SIGNOFF PASS | no whole run yet, detailed routing unfinished | `signoff.rst` |

The design is one flat level, so the sign-off's timing is already flat and
no separate flat timing run is needed.

## Sign-off

`signoff` is the installed sign-off command, and only its `SIGNOFF PASS`
counts. What has run on the frozen RTL and `route-b` (`runs/signoff.rst`,
figures in `runs/signoff.csv`):

| Checks | Result |
|---|---|
| lock, design, bench, coverage, goals | pass |
| mutants | 27 of 30 over all modules (pass), 12 of 20 in control logic (bar 14, open) |
| size, structure, crossings, equiv, rtl, gatesim | pass on the globally routed netlist of `route-b`, not yet on a final one |
| placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, record | not run on `route-b`: its detailed routing had not finished |

These were partial runs, and a partial run is no sign-off. The whole run in
both modes, `func` and `shift`, is the next step once `route-b` is routed.

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs them after it:

| Check | Script | Result on `route-b` |
|---|---|---|
| scan shift and capture through all 24 chains | `scripts/scan_sim.sh` | pass on the globally routed netlist |
| four-state reset, no control output unknown | `scripts/xcheck.sh` | control outputs pass; **fails** on X in three descriptor bits of its sanity scene (`signoff/pending`, row `xcheck`) |
| clock insertion and skew at SS and FF | `scripts/check_clocks.tcl` | **fails** (above) |
| Vt mix, cell count, macro count, utilization, pin sides and order, layers, scan chains | `scripts/check_floorplan.tcl` | pass |

Each own check was seen to fail on a planted fault (the verification
document lists them for the simulations). The port-register spread of the
design review's finding R13 is the sign-off's own `clocks` check, so no
script of ours repeats it.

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
| `handoff/` | pin order and block abstract for the GPU top level |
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
| `make signoff` | from a clean checkout: flow to GDS, views, the full sign-off run and the own checks; every step runs, and it fails if any failed |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make handoff` | the views, and the LEF and pin order copied to `handoff/` |
| `make gatesim`, `make check-clocks`, `make check-layout` | the own checks alone, on the routed results |
| `make pictures`, `make pictures-routed` | the pictures in `runs/` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then a check of the placed
database against its constraints, macros and supplies
(`flow/check_placed.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. It ends with a count of passed and failed steps.

The build folder `build/` holds every result and is rebuilt from the
committed files. A flow stage reruns when the content of its inputs changes.
