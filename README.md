# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU. It walks each binned
scene's tile grid in super-tiles and Morton order, writes two 64-bit tile
descriptors a cycle into 16 per-core queues on two-port register-file macros,
lets a core whose queue runs dry steal from the fullest queue of its window
through a crossbar, holds a later scene's tile back on a per-tile scoreboard
of four single-port SRAMs, and returns each scene's parameter buffer on the
ring tail in order. It is one flat block, `trs`, in ASAP7 at 800 MHz, with
APB registers on a 100 MHz clock.

![Routed layout of route-b](runs/routed.png)

The block is **not signed off**. `route-b`, the first complete
implementation, was taken from the frozen RTL to a routed database and GDS
by the flow's stages, and the sign-off has run on it in full, in both
modes, `func` and `shift` (`runs/signoff.rst`). Four checks are open there:
setup and hold slack, the slew of the unbuffered `test_mode` net, clock
slew at 17 of 10,403 clock pins, and static IR drop. Every miss is listed
with its figure in `signoff/pending`, and the runs are recorded in `runs/`.

`route-e` carried the fixes for each of those classes: a reworked
floorplan with the scoreboard pairs at the west strip's north and south
edges, slot clock gates that open on the merge registers, timing margins
at global route set from `route-b`'s measured gap, `test_mode` buffered
after the tree, a clock tree with wide trunk wires, scan chains stitched
clock gate by clock gate, and a power grid with supply pins every 10.8 um
on M8 and M9 (estimated static drop on VDD 1.39% at the worst macro and
2.19% at the worst cell, run `ir-d-new`). Its detailed route was stopped
after seven passes with 412 violations. `route-f` is the current flow on
the same RTL: stray clock flops moved to their nearest leaf buffer, the
global-route reserve back at 12% on M4 to M7, scan shift paths repaired to
a hold margin of 8 ps and functional paths to 15 ps, and each `scan_out`
buffer at its pin. Started by `make signoff` from a clean checkout, at
global route it has no overflow, +103.2 ps of setup slack at SS against
the 100 ps margin, +10.1 ps of hold at FF, 3,329 hold buffers against
6,807 in `route-e`, and 291.5 ps of insertion delay and 34.0 ps of skew at
SS (184.1 and 22.0 ps at FF). These are estimates. Its detailed route ran
to the flow's bound of 30 passes in 4 h 34 min on 14 threads and left 6
violations, all `Rect Only` at two spots on wide clock wires (`pclk` by its
pin, and the root below tag 2's capture gate) (`runs/route.rst`).

RTL freeze is at `a9449af`. The outline is fixed since then (die 219.456 x
137.160 um, core 217.296 x 135.000 um, see the plan's Floorplan section), and
the pin order (`handoff/trs_pins.txt`) and the block abstract
(`handoff/trs.lef`) for the GPU top level are committed, and so are the
Liberty models at SS and FF, all written from `route-b`'s routed database
(`handoff/trs_slow.lib`, `handoff/trs_fast.lib`). The new grid moves
the supply pins, so the committed abstract and models are `route-b`'s until
a routed database of the current flow replaces them; the signal pins stay as delivered. The
sign-off compares each with the one rebuilt from the routed database.
`make check-model` finds every setup and hold arc of `route-b`'s models
equal to the block's own timing, and every clock-to-output arc within its
tolerance but those of `scan_out[21]` to `scan_out[23]` at FF, which are up
to 11.5 ps early (see the integration notes, Timing models). The flow now
puts each `scan_out` buffer at its pin, so that the long wire lies inside
the block's paths; that has not been checked on a routed database. Two RTL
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

Measured on `route-b` (the RTL freeze, the flow of `fdc6394` to global
route, then detailed routing and fill), in its whole sign-off run
`signoff-b-full` unless another run is named. Figures of `route-f` are
the flow's estimates at global route, not sign-off's. Each run is recorded
in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | **setup WNS -91.9 ps** (12 of 22,455 endpoints), extracted; `route-f` +103.2 ps against a 100 ps margin at global route | `signoff-b-full`, `route-f` |
| hold | met at FF, 10 ps uncertainty | **-5.9 ps** (45 endpoints), extracted; `route-f` +10.1 ps at global route, against 15 ps of margin on functional paths and 8 ps on scan shift paths | `signoff-b-full`, `route-f` |
| walk of a 3840x2160 frame | at most 4,100 cycles | 4,092 | `signoff-b-full` |
| queue access | at most 7 cycles | 6 at every port, own queue and farthest queue | `signoff-b-full` |
| completions | two a cycle | 2.00 a cycle over 14 open words | bench run `drift` |
| cells | about 48,000 placed | 53,030 placed, 63,019 routed (51,399 synthesized) | `route-b` |
| steal window | 4 to 16, nearest 48,000 cells | 4 | `synth-w8`, `synth-w4` |
| outline | 1.6 to 1 from 48% | 219.456 x 137.160 um die, 48.0% placed, 52.2% routed | `route-b` |
| pins | cores 0-7 north, 8-15 south, in order; the rest west | floorplan check passes | `route-b` |
| Vt mix | SLVT at most 32% of cells | 10.4% | `route-b` |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | **404.1 ps** at SS, 275.1 ps at FF, routed; `route-f` 291.5 ps at SS and 184.1 ps at FF on global-route parasitics | `route-b`, `route-f` |
| skew | within 80 ps | **125.6 ps** at SS, **84.6 ps** at FF, routed; `route-f` 34.0 and 22.0 ps on global-route parasitics | `route-b`, `route-f` |
| layers | signals on M1 to M7 | routed on M1 to M7 | `route-b` |
| static IR drop | within 3% per rail | **6.97%** on VDD, **5.92%** on VSS; `route-e`'s grid estimated at 1.39% and 1.21% at the worst macro, 2.19% and 1.85% at the worst cell, on `route-d`'s placement | `signoff-b-full`, `ir-d-new` |
| power | | 147.2 mW, sign-off's estimate | `signoff-b-full` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-b-full` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 75% | `signoff-b-full` |
| sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, four checks open | `signoff-b-full` |

The design is one flat level, so the sign-off's timing is already flat and
no separate flat timing run is needed.

## Sign-off

`signoff` is the installed sign-off command, and only its `SIGNOFF PASS`
counts. Its whole run on `route-b` (`signoff-b-full`, `runs/signoff.rst`,
figures in `runs/signoff.csv`):

| Checks | Result |
|---|---|
| lock, rebuilt, placement, size, structure, grid, design, crossings, equiv, macros, bench, coverage, parasitics, corners, lvs, power, routing, drc (on 62 of 308 windows), exceptions, constrained, sdc, rtl, mutants, gatesim, goals | pass (25) |
| slack, electrical, clocks, ir | open, each with its row in `signoff/pending`: setup -91.9 ps and hold -5.9 ps, 283 pins over the slew limit (the `test_mode` net), clock slew 124.1 ps at 17 pins, IR drop 6.97% |
| antenna, frozen, levels, faults, record | not applicable (the kit has no antenna rules, nothing is frozen, there is no lower level, no fault is listed, the run wrote the record) |

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs them after it:

| Check | Script | Result on `route-b` |
|---|---|---|
| scan shift and capture through all 24 chains | `scripts/scan_sim.sh` | pass on the routed netlist |
| four-state reset, no control output unknown | `scripts/xcheck.sh` | control outputs pass; **fails** on X in three descriptor bits of its sanity scene on the routed netlist (fixed in the RTL at `de7c6d1`, see `signoff/pending`, row `xcheck`) |
| clock insertion and skew at SS and FF | `scripts/check_clocks.tcl` | **fails** (above) |
| Vt mix, cell count, macro count, utilization, pin sides and order, layers, scan chains | `scripts/check_floorplan.tcl` | pass |

Each own check was seen to fail on a planted fault (the verification
document lists them for the simulations, `runs/signoff.rst` the others).
The port-register spread of the design review's finding R13 is the
sign-off's own `clocks` check, so no script of ours repeats it.

The flow has a routed ECO stage before fill (`flow/eco.tcl`, `make finish
TRS_ECO=1`), which repairs the extracted timing and routes again only the
nets that it changed. On a copy of `route-b` its repairs and the router's
first pass ran, but the run was stopped in the second pass, so there are no
routed figures after the ECO yet, and the stage is off by default
(`runs/route.rst`).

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
