# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU. It walks each binned
scene's tile grid in super-tiles and Morton order, writes two 64-bit tile
descriptors a cycle into 16 per-core queues on two-port register-file macros,
lets a core whose queue runs dry steal from the fullest queue of its window
through a crossbar, holds a later scene's tile back on a per-tile scoreboard
of four single-port SRAMs, and returns each scene's parameter buffer on the
ring tail in order. It is one flat block, `trs`, in ASAP7 at 800 MHz, with
APB registers on a 100 MHz clock.

![Placed layout](runs/placed.png)

The block is **not signed off**. This is the trial netlist: specification,
protocol models, RTL, testbench, constraints and the flow through placement.
Clock tree, routing and the full sign-off run come next, and every open item
is listed in `signoff/pending`.

## Targets

Measured on commit `7201337` (flow) and the bench of this commit; each figure
names its run, recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | +73.5 ps worst slack, TNS 0, after placement with ideal clocks | `place-2` |
| hold | met at FF, 10 ps uncertainty | -16.5 ps before the clock tree, not repaired yet | `place-2` |
| walk of a 3840x2160 frame | at most 4,100 cycles | 4,094 | signoff bench (`build/mutfix/signoff2`) |
| queue access | at most 7 cycles | 6, own queue and farthest queue | signoff bench |
| completions | two a cycle | 2.00 a cycle over 14 open words | bench run `drift` |
| cells | about 48,000 placed | 52,268 placed (51,198 synthesized) | `place-2`, `synth-w4` |
| steal window | 4 to 16, nearest 48,000 cells | 4 | `synth-w8`, `synth-w4` |
| outline | 1.6 to 1 from 48% | 219.5 x 137.2 um die, 47.6% placed | `place-2` |
| pins | cores 0-7 north, 8-15 south, in order; the rest west | floorplan check passes | `place-2` |
| Vt mix | SLVT at most 32% of cells | 7.7% | `place-2` |
| insertion delay and skew | at most 350 ps and 80 ps | no clock tree yet | |
| layers | signals on M1 to M7 | `MAX_ROUTING_LAYER` is M7; not routed yet | |
| static IR drop | within 3% per rail | not run | |
| mutants | 85% of 30, 70% of 20 in control | 90% and 55% | signoff mutants (`build/mutfix/signoff2`) |
| access latency at every port | at most 7 cycles | 8 at ports 10 and 11 on own refills after a far steal | bench test `latency_every_port`, out of the run list |
| sign-off | SIGNOFF PASS | not run in full | |

The design is one flat level, so the sign-off's timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (`plan.rst`), interface specification (`interface.rst`), design review (`design_review.rst`), verification (`verification.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `trs.sv` is the top |
| `tb/` | the top-level testbench and the two macro models |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | walk tables written by `model/trs_model.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | CI steps and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, OpenROAD, and
`signoff`, the installed sign-off command, which alone judges the block.
Only `SIGNOFF PASS` from `signoff` counts as signed off. `make model` also
needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (below) |
| `make bench` | `signoff run` of lock, design and bench |
| `make mutants` | the same with the mutants |
| `make model` | both protocol models under rumur, outside CI |
| `make place` | synthesis through detailed placement in `build/trs` |

`make ci` runs `signoff run --only lock,design,bench,mutants`, the flow
through global placement, a check of the placed database against its
constraints, macros and supplies (`flow/check_placed.tcl`), the floorplan
check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the
placed database. It ends with a count of passed and failed steps.

The build folder `build/` holds every result and is rebuilt from the
committed files. A flow stage reruns when the content of its inputs changes.
