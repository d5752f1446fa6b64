# Sheridan-TRS

Sheridan-TRS is the tile render scheduler of the GPU. It walks each binned
scene's tile grid in super-tiles and Morton order, writes two 64-bit tile
descriptors a cycle into 16 per-core queues on two-port register-file macros,
lets a core whose queue runs dry steal from the fullest queue of its window
through a crossbar, holds a later scene's tile back on a per-tile scoreboard
of four single-port SRAMs, and returns each scene's parameter buffer on the
ring tail in order. It is one flat block, `trs`, in ASAP7 at 800 MHz, with
APB registers on a 100 MHz clock.

## Releases and the mainline

| Build | Commit | Database | Sign-off | Rebuild |
|---|---|---|---|---|
| release 1.0 | `6bc51bb` | `route-h` | `signoff-h-full` and the release run `signoff-h-release2`: **SIGNOFF PASS**; rebuilt from a fresh clone by `clean-h` (`signoff-clean-h`: **SIGNOFF PASS**) | `git checkout 6bc51bb`, then `make signoff THREADS=14` |
| release 1.1 | `31bbe7e` | `eco-c`, an ECO on `route-h`, rebuilt from a fresh clone by `clean-h` | the release run `signoff-eco-release`: **SIGNOFF PASS** | `git checkout 31bbe7e`, then `TRS_ECO_SIGNOFF_ARGS=--release make signoff THREADS=14`, which builds 1.0, draws the ECO on it and signs off both |
| mainline (head) | this commit | `grt-i`, through global route only | not signed off: not routed yet | `make signoff THREADS=14` |

The repository carries no tags, so a release is named by its commit. Each
release's commit holds its own configuration, so its `make signoff`
rebuilds it as `clean-h` did (`runs/signoff.rst`, Clean checkout). The
views that the GPU top level holds stay in `handoff/` as released: 1.0's at
its top and 1.1's in `handoff/1.1/`.

### Mainline

The mainline carries release 1.1's function: `CTRL.STEAL_DISABLE` is in
`rtl/` and in the bench, with the same register map, and synthesis makes
the logic that 1.1's ECO drew by hand (plan, Release 1.1 ECO). Its bench
also has `full_words_every_port` corrected to the interface (Completions)
and back in the run list (`runs/completions.rst`). At head, `make signoff`
builds the mainline to GDS and signs it off through `signoff/trs.toml`.
That has not been run yet. The flow has been run through global route,
as `grt-i` (`runs/mainline.rst`):

| Figure at global route | `route-h` (1.0) | `grt-i` (head) |
|---|---|---|
| setup WNS at SS, repair margin 100 ps | +100.4 ps | +98.5 ps |
| hold WNS | +14.2 ps | +14.1 ps |
| overflow | 0 | 0 |
| instances | 64,343 | 64,370 |
| clk insertion delay at SS on the global routes (limit 350 ps) | 349.0 ps (`grt-h-tap`) | 361.4 ps, **over** |

![Mainline at global route (grt-i)](runs/grt.png)

Head's function figures come from `ci-i`, a CI dry run of `048e07f` in a
fresh clone with an empty `HOME` (`bash .ci/run`: 5 passed, 0 failed):

| Check | Head (`ci-i`) |
|---|---|
| bench | 16 of 16, with the four tests of the bit and `full_words_every_port` |
| coverage | 599 of 599 lines, 185 of 185 branches |
| mutants | 28 of 30, 17 of 20 in control |
| walk, queue access | 4,092 cycles, 6 cycles |

Its five survivors, `engine_upper[24]`, queue 7's write gate, slot 5's
`filled`, the walker's `~scene_end` and port 8's in-flight bits alone,
are those of the 1.0 draws, each recorded as equivalent or untestable
with its reason (doc/verification.rst, Mutants).

Open at head, each in `signoff/pending` or below with its reason:

* The four `rebuilt` items are pending: `handoff/` keeps 1.0's views as
  released, and the mainline's own cannot exist until it is routed.
* `make check-tree` fails on `grt-i`: 361.4 ps of clk insertion at SS on
  the global routes' estimate, 11.4 ps over the limit. `route-h` read
  349.0 ps at that stage and 323.0 ps routed and extracted. The routed
  figure of the mainline is not measured.
* `runs/signoff.csv` holds 1.0's and 1.1's recorded figures. The
  mainline's are recorded only when it is routed and signed off with
  `--record`.
* The faults of `signoff/trs.toml` need a routed database and run only in
  a release run.

The routed ECO stage (`eco/stage.tcl`, `make eco EDITS=<script>`) is the
method that routed release 1.1, kept for the next ECO or a metal-only fix:
a change's edit script adds and connects cells and places them on fill,
the stage holds every other net as special wiring, or as obstructions with
its patches near the changed nets, routes the changed nets and gives every
held net its wire back (plan, Routed ECO). Its regression case, 1.1's own
edits on 1.0's routed database (`make eco-regression`), gave `eco-c`'s DEF
exactly (`eco-regression`, `runs/mainline.rst`).

Where the cells and the power of 1.0 go (`route-h` and `signoff-h-full`,
`make breakdown`, `runs/breakdown.rst`): of 59,700 standard cells, 35,507
are logic from synthesis, 10,403 scan flops, 4,154 placement repair
buffers, 1,508 port buffers, 3,818 hold buffers (2,214 of them at macro
inputs) and 2,705 clock tree cells. Of the 150.1 mW at TT, 136.1 mW is in
the macros' views (56 mW of it sign-off's fixed macro figure), and the
standard cells take 13.96 mW, 7.53 mW of it in the clock network. The
record names the change that would shrink each large class, with the
report figure that bounds it.

### Release 1.1

Release 1.1 adds `CTRL.STEAL_DISABLE`, a register bit with which software
keeps every core on its own queue (interface, Stealing off). Release 1.0
was already at the GPU top level, so 1.1 is a functional ECO on `route-h`'s
routed database. At 1.1's commit the RTL and testbench changes were
patches in `eco/`, applied to a copy of the 1.0 sources, and
`eco/steal_disable.tcl` drew the change on the routed database: 17 cells
added in fill sites, no 1.0 cell moved or removed, 35 nets routed again
while every other net kept its wires, and a detailed route clean after 5
passes in under ten minutes (plan, Release 1.1 ECO; run record
`runs/eco.rst`). Its sign-off configuration `signoff/trs-1.1.toml`, at that
commit, has the same locked limits, a `[frozen]` table whose start is
1.0's routed database (ports, pins, pin order, outline and placement kept)
and the ECO's own targets as goals. The pins and the outline are
unchanged, and the top level takes the 1.1 Liberty models and netlist
again (integration notes, Release 1.1).

![Release 1.1 ECO: new cells in green, rerouted nets in yellow](runs/eco.png)

Both releases were built and signed off by one `make signoff THREADS=14`
(`scripts/signoff.sh` of `31bbe7e`) on `clean-h`, a fresh clone with
`build/` empty.
The clone was made of `6bc51bb` and ran `make finish THREADS=14` in two
sittings (the first stopped in the detailed route, the second routed again
from global route). It was then fast-forwarded to `31bbe7e`, whose flow
inputs are those of `6bc51bb`, so `make` found the flow up to date and
`make signoff` went on with `TRS_ECO_SIGNOFF_ARGS=--release`. A `lock`
folder of the specification stood beside the clone for 1.1's run only. It
printed:

```
PASS  flow (31 s)
PASS  views (231 s)
PASS  eco_synth (242 s)
PASS  eco (1268 s)
PASS  eco_views (194 s)
PASS  signoff (2098 s)          1.0: SIGNOFF PASS trs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
PASS  eco_signoff (3076 s)      1.1, --release: SIGNOFF PASS trs-1.1: 32 passed; not applicable: antenna, levels
PASS  xcheck_final, xcheck_synth, scan_sim, clocks_slow, clocks_fast, layout, model
PASS  eco_xcheck_final, eco_xcheck_synth, eco_scan_sim, eco_clocks_slow, eco_clocks_fast, eco_layout, eco_model
21 passed, 0 failed
```

The release run `signoff-eco-release` passed `frozen` (0 changes of
ports, pins, pin order, outline and placement), the goals (17 cells added,
0 moved, 0 removed, 35 nets rerouted), `routing` and `drc` with no
marker, `equiv` against the patched RTL resynthesized, the five planted
faults, and `record` (every main figure within 2% of `signoff-eco-a`'s
row). The own checks on the ECO's database: XCHECK PASS on the routed and
synthesized netlists, scan shift and capture through every chain (chain 20
now holds 449 flops with the new register, 448 in 1.0), the clock check
(323.0 ps and 47.3 ps at SS, 231.2 ps and 45.2 ps at FF, as in 1.0), the
layout check and the model check (worst clock-to-output 4.2 ps early at SS
and 4.9 ps early at FF, on `dispatch_valid[15]`).

`clean-h`'s detailed route counted the violations of `route-h` pass for
pass, its DEF equals `route-h`'s, its views equal the committed
`handoff/1.0` (the `rebuilt` check), and its ECO's DEF and views equal
those of `eco-c` made in the working checkout. So the make of this
repository rebuilds both releases exactly (`runs/signoff.rst`, Clean
checkout; `runs/eco.rst`).

| Target | 1.0 (`route-h`) | 1.1 (`eco-c`) | Run |
|---|---|---|---|
| cells | 59,700 routed without fill, decap and taps | 17 added, none moved or removed | `signoff-eco-release` (frozen) |
| nets routed again | | 35 | `signoff-eco-release` (frozen) |
| coverage | 597 of 597 lines, 185 of 185 branches | 599 of 599 lines, 185 of 185 branches | `signoff-clean-h`, `signoff-eco-release` |
| mutants | 28 of 30, 17 of 20 in control | 28 of 30, 18 of 20 in control | `signoff-clean-h`, `signoff-eco-release` |
| bench | 16 of 16 | 16 of 16, with the four tests of the bit | `signoff-clean-h`, `signoff-eco-release` |
| sign-off | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-clean-h`, `signoff-eco-release` |

Setup (+65.2 ps at SS), hold (+4.2 ps at FF), IR drop (1.41% and 1.22%),
power (150.08 mW), clock slew, port skew, the walk (4,092 cycles) and the
queue access (6 cycles) are the same in both (`signoff-clean-h`,
`signoff-eco-release`). With stealing off, the walk of a 3840x2160 frame
takes 4,094 cycles with cores that keep up (doc/verification.rst, Release
1.1).

The earlier ECO run `eco-a` failed `routing` and `drc` on eight
corner-to-corner spacing markers between its wires and the wiring that it
held. The cause was twofold: the detailed router keeps no corner spacing to
special wiring, and the held wiring lacked the wires' patches. The ECO now
holds the shapes near the changed nets as obstructions, with the patches
(`runs/eco.rst`, Corner spacing).

The mutant draws leave three control survivors in 1.0 (slot 5's `filled`,
the walker's `~scene_end` and port 8's in-flight reset) and two others,
each recorded as equivalent or untestable with its reason
(doc/verification.rst, Mutants).

### Release 1.0

![Routed layout of route-h](runs/routed.png)

Release 1.0 is **signed off** on `route-h` (RTL of `7a73130`, flow of
`06a7a9b`). Its sign-off run `signoff-h-full` (`signoff run
signoff/trs.toml -j 14 --record`) gave **SIGNOFF PASS** with 29 checks
passed, and every own check of `make signoff` passed on the same routed
results. The release run `signoff-h-release2` (`signoff run signoff/trs.toml
-j 14 --release`, checkout of `12057e0`, same database) gave **SIGNOFF
PASS** with 31 checks passed, the five planted faults each caught by its
own check and every figure equal to the record. Release 1.0 is commit
`6bc51bb`.

`route-h` was first built in this order. `make place` ran on a clean checkout
with `build/` empty. The flow's own tree and global-route stages then ran
in a scratch folder with the same committed files (`grt-h-tap`, 3
threads), and that folder was copied into `build/`, where `make finish
THREADS=14` routed it to GDS. The recording run (checkout of `807d4c3`) and
the release runs were made separately on the same database, since
`signoff` refuses `--release` and `--record` together.

`clean-h` is 1.0's clean-checkout run: a fresh clone of `6bc51bb` with
`build/` empty, `make finish THREADS=14`, and then `make signoff` after the
clone was fast-forwarded to `31bbe7e` (above). Its sign-off run
`signoff-clean-h` gave **SIGNOFF PASS** with 29 checks passed and every
figure of the record within 2% (the lock was not compared, since no lock
folder stood beside the clone for that run; `signoff run signoff/trs.toml
--only lock` on the clone passed once one did), and every own check of
`make signoff` passed on its database. Its mutant draw caught 28 of 30,
and 17 of 20 in control (`runs/signoff.rst`, Clean checkout).

`route-h` takes out the clock root repeaters of `route-g`, whose 17 ps a
stage at SS every branch had been balanced to (436.4 ps of insertion at
SS). The register tree's delay chain now stands beside the `clk` tree's
first buffer, so that both trees share the one root wire and its estimate
error, and no macro driver hangs on the root net (`runs/route.rst`,
section route-h). The clk insertion delay is 323.0 ps at SS and 231.2 ps
at FF, routed and extracted. The detailed route ended clean after 5
passes in 1 h 35 min.

`route-h` carries the fixes for `route-b`'s classes of miss: a reworked
floorplan with the scoreboard pairs at the west strip's north and south
edges, slot clock gates that open on the merge registers, timing margins
at global route set from `route-b`'s measured gap, `test_mode` buffered
after the tree, a clock tree with spaced wires and no stray sinks, scan
chains stitched clock gate by clock gate and repaired to a hold margin of
their own, a power grid with supply pins every 10.8 um on M8 and M9, and
each `scan_out` buffer at its pin.

RTL freeze is at `a9449af`. The outline is fixed since then (die 219.456 x
137.160 um, core 217.296 x 135.000 um, see the plan's Floorplan section), and
the pin order (`handoff/trs_pins.txt`) and the block abstract
(`handoff/trs.lef`) for the GPU top level are committed, and so are the
Liberty models at SS and FF, all written from `route-h`'s routed database
by `make handoff` (`handoff/trs_slow.lib`, `handoff/trs_fast.lib`). Against
`route-b`'s, which were delivered before, the signal pins are unchanged and
only the supply pins moved, with the new grid (33 VDD and 34 VSS shapes on
M8 and M9 against 17 and 18). The sign-off compares each with the one
rebuilt from the routed database, and `signoff-h-full` passed `rebuilt`.
`make check-model` finds every setup and hold arc of `route-h`'s models
equal to the block's own timing, and every clock-to-output arc within its
tolerance at both corners (worst 4.9 ps early at FF on
`dispatch_valid[15]`, within 2%), now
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

Measured on `route-h` (the RTL of `7a73130`, the flow of `06a7a9b`), in its
sign-off run `signoff-h-full` unless another run is named. Each run is
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +65.2 ps at SS, extracted | `signoff-h-full` |
| hold | met at FF, 10 ps uncertainty | +4.2 ps at FF, +9.8 ps at TT, +17.3 ps at SS, extracted, in both modes | `signoff-h-full` |
| walk of a 3840x2160 frame | at most 4,100 cycles | 4,092 | `signoff-h-full` |
| queue access | at most 7 cycles | 6 at every port, own queue and farthest queue | `signoff-h-full` |
| completions | two a cycle | 2.00 a cycle over 14 open words | bench run `drift` |
| cells | about 48,000 placed | 57,883 placed, 59,700 routed without fill, decap and taps (51,305 synthesized) | `route-h` |
| steal window | 4 to 16, nearest 48,000 cells | 4 | `synth-w8`, `synth-w4` |
| outline | 1.6 to 1 from 48% | 219.456 x 137.160 um die, 48.0% placed, 51.0% routed | `route-h` |
| pins | cores 0-7 north, 8-15 south, in order; the rest west | floorplan check passes | `route-h` |
| Vt mix | SLVT at most 32% of cells | 10.0% | `route-h` |
| insertion delay | at most 350 ps to every flop and SRAM clock pin | 323.0 ps at SS, 231.2 ps at FF, routed and extracted | `route-h` (`scripts/check_clocks.tcl`) |
| skew | within 80 ps | 47.3 ps at SS, 45.2 ps at FF, routed and extracted | `route-h` (`scripts/check_clocks.tcl`) |
| clock-pin slew | at most 60 ps at TT | 54.7 ps | `signoff-h-full` |
| port registers | within the sign-off's band of their mean | 16.7 ps at SS, 18.2 ps at FF (62.5 ps allowed) | `signoff-h-full` |
| layers | signals on M1 to M7 | routed on M1 to M7 | `route-h` |
| static IR drop | within 3% per rail | 1.41% on VDD, 1.22% on VSS | `signoff-h-full` |
| electrical | no slew, capacitance or fanout violation | none | `signoff-h-full` |
| DRC and routing | no class of error beyond a stock block's | none judged; the deck ran on 62 of 308 windows | `signoff-h-full` |
| power | | 150.1 mW, sign-off's estimate (136.1 mW of it in the macros' views) | `signoff-h-full` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-h-full` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 70% (27 of 30, 14 of 20) | `signoff-h-full` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | `signoff-h-full` |

The design is one flat level, so the sign-off's timing is already flat and
no separate flat timing run is needed. Timing and power through the 20
macros rest on their typical-only views and are estimates.

## Sign-off

`signoff` is the installed sign-off command, and only its `SIGNOFF PASS`
counts. Its run on `route-h` (`signoff-h-full`, `runs/signoff.rst`,
figures in `runs/signoff.csv`):

| Checks | Result |
|---|---|
| lock, rebuilt, placement, size, structure, grid, design, crossings, equiv, macros, bench, coverage, electrical, parasitics, slack, corners, lvs, exceptions, clocks, constrained, sdc, gatesim, routing, power, drc, rtl, mutants, ir, goals | pass (29) |
| frozen, antenna, levels, faults, record | not applicable (nothing is frozen, the kit has no antenna rules, there is no lower level, the faults are planted only at a release, the run wrote the record) |

The release run `signoff-h-release2` (`--release`, same checkout of
`12057e0` and database) passed the same 29 checks and also `faults` and
`record`: **SIGNOFF PASS**, 31 passed, with frozen, antenna and levels not
applicable. A first release run, `signoff-h-release` on `807d4c3`, failed
on `faults` alone, since the clock check's planted fault (the largest
`clk_regs` leaf buffer made a BUFx2) left `route-h`'s insertion at
323.0 ps. The fault now makes the root buffer and `clkbuf_0_clk` BUFx2,
which the check fails at 372.4 ps.

The project's own checks cover what the sign-off does not measure, and
`make signoff` runs them after it:

| Check | Script | Result on `route-h` |
|---|---|---|
| scan shift and capture through all 24 chains | `scripts/scan_sim.sh` | pass on the routed netlist |
| four-state reset, no control output unknown | `scripts/xcheck.sh` | pass on the routed and the synthesized netlists |
| clock insertion and skew at SS and FF | `scripts/check_clocks.tcl` | pass: 323.0 ps and 47.3 ps at SS, 231.2 ps and 45.2 ps at FF |
| Vt mix, cell count, macro count, utilization, pin sides and order, layers, scan chains | `scripts/check_floorplan.tcl` | pass |
| Liberty models against the block's port timing | `scripts/check_model.tcl` | pass at SS and FF |

Each own check was seen to fail on a planted fault (the verification
document lists them for the simulations, `runs/signoff.rst` the others),
and the release run plants each of them again as a `[[fault]]`. The
port-register spread of the design review's finding R13 is the sign-off's
own `clocks` check, so no script of ours repeats it.

Open items that do not block the sign-off:

* In 1.0 and 1.1 the bench test `full_words_every_port` stayed out of the
  run list, with its row in `signoff/pending`: it asked for
  `complete_ready` low at idle ports, against the interface (Completions).
  The mainline's bench has it corrected and in the run list.
* `signoff-h-full` left nine mutant survivors, six in control (14 of 20,
  at the bar of 70%). Four tests now kill five of them, and the other four
  are equivalent at the ports or would need a test that pins one design's
  timing (doc/verification.rst, Mutants). The port-8 reset survivor is
  killed only in the form the test was written against. The draws of
  `function-10` and `signoff-eco-a` kept a narrower form alive (in-flight
  bits alone not reset), which is equivalent within the interface's reset
  rules: a side-by-side run of it and the design over every bench line saw
  the bits differ only in the first six cycles of a reset, with every queue
  empty, and no port output differ. A reset shorter than the interface
  allows would expose it.
* Hold at FF is +4.2 ps after extraction, from +14.2 ps at global route.

The flow had a routed ECO stage before fill (`flow/eco.tcl`, `make finish
TRS_ECO=1`), which repaired the extracted timing and routed again only the
nets that it changed. On `route-b` (`eco-b`) and on `route-f` (`eco-f`)
its repairs ran and its detailed route did not finish: on `route-f` the
router's passes took about 40 minutes each and it stopped three times with
`DRT-1231` (`runs/route.rst`). It never gave routed figures and is removed
at head. The ECO stage of head (`eco/stage.tcl`) is the held-net method
of release 1.1, which routed in 5 passes and under ten minutes
(`runs/eco.rst`, `runs/mainline.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (`plan.rst`), interface specification (`interface.rst`), design review (`design_review.rst`), verification (`verification.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `trs.sv` is the top |
| `tb/` | the top-level testbench, the reset and scan benches, and our macro and flop models |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | CI, `make signoff`, the own checks, hand-off views and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `handoff/` | pin order, block abstract and Liberty models of release 1.0 for the GPU top level; `handoff/1.1/` those of release 1.1 |
| `eco/` | the routed ECO stage (`stage.tcl`) |
| `tests/` | the walk tables, the planted faults of the release run, and the ECO stage's regression case (`tests/eco/`) |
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
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow in `build/trs`, up to placement, tree, global route, routing and GDS |
| `make signoff` | from a clean checkout: the flow to GDS, the views, the sign-off run and the own checks; every step runs, and it fails if any failed; `TRS_SIGNOFF_ARGS` adds options to the sign-off run (`--record` writes the figures to runs/signoff.csv, `--release` makes a release run) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make handoff` | the views, and the LEF, pin order and both Liberty models copied to `handoff/` |
| `make gatesim`, `make check-clocks`, `make check-layout` | the own checks alone, on the routed results |
| `make check-model` | both Liberty models in `build/views` against the routed block's port timing |
| `make check-tree` | the clock check on the global routes' estimate |
| `make eco EDITS=<script>` | the routed ECO stage: the edit script on `build/`'s routed database (or `ECO_START`), to GDS in the flow variant `ECO_VARIANT` (`eco` by default) |
| `make eco-regression RELEASE_1_0_DB=<6_final.odb>` | release 1.1's edits on release 1.0's routed database, which must give release 1.1's DEF |
| `make breakdown` | cells, area and power by class and unit from the routed database and the sign-off run in `build/signoff/full` |
| `make pictures`, `make pictures-grt`, `make pictures-routed`, `make pictures-eco` | the pictures in `runs/` |
| `make xcheck`, `make scan-sim`, `make check-clocks`, `make check-layout`, `make check-model` with `VARIANT=<variant>` | the own checks on another flow variant's database, such as an ECO's |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then a check of the placed
database against its constraints, macros and supplies
(`flow/check_placed.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. It ends with a count of passed and failed steps.

The build folder `build/` holds every result and is rebuilt from the
committed files. A flow stage reruns when the content of its inputs changes.
