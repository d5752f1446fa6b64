Releases
========

The block has had three releases. Release 1.0 is the signed-off
``route-h``, and release 1.1 adds ``CTRL.STEAL_DISABLE`` as an ECO on 1.0's
routed database. Release 1.2 is a full rebuild of 1.1's function for power
and area with four RTL repairs, signed off in the release run
``release-p2`` (run record Release 1.2 build). The repository carries no
tags, so a release is named by its commit. Each release's commit holds its
own configuration, so its ``make signoff`` rebuilds it as ``clean-h`` did
(run record Sign-off on route-h, Clean checkout). The views that the GPU
top level holds stay in ``handoff/`` as released: 1.0's in
``handoff/1.0/``, 1.1's in ``handoff/1.1/`` and 1.2's in ``handoff/1.2/``,
with the mainline's at the top.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Database
     - Sign-off
     - Rebuild
   * - release 1.0
     - ``6bc51bb``
     - ``route-h``
     - ``signoff-h-full`` and the release run ``signoff-h-release2``,
       SIGNOFF PASS; rebuilt from a fresh clone by ``clean-h``
       (``signoff-clean-h``, SIGNOFF PASS)
     - ``git checkout 6bc51bb``, then ``make signoff THREADS=14``
   * - release 1.1
     - ``31bbe7e``
     - ``eco-c``, an ECO on ``route-h``, rebuilt from a fresh clone by
       ``clean-h``
     - the release run ``signoff-eco-release``, SIGNOFF PASS
     - ``git checkout 31bbe7e``, then ``TRS_ECO_SIGNOFF_ARGS=--release make
       signoff THREADS=14``, which builds 1.0, draws the ECO on it and signs
       off both
   * - release 1.2
     - ``6a54a79``
     - ``route-p`` with the timing ECO of ``eco/timing-route-p.tcl``
       (``route-n``, the layout before the RTL repairs, had
       ``eco/timing-1.2.tcl`` and is not released)
     - recorded by ``signoff-p``: every check passed but ``rebuilt``,
       which wanted the views that were then committed; ``signoff-p2`` on
       them: SIGNOFF PASS; the release run ``release-p2``, SIGNOFF PASS
       (``release-p1`` at ``3609c5e`` failed on three planted faults)
     - ``git checkout 6a54a79``, then ``TRS_SIGNOFF_ARGS=--release make
       signoff THREADS=14``

Release 1.0
-----------

.. figure:: routed_h.png

   Routed layout of ``route-h``

Release 1.0 is signed off on ``route-h``, the RTL of ``7a73130`` with the
flow of ``06a7a9b``. Its recording run ``signoff-h-full`` (``signoff run
signoff/trs.toml -j 14 --record``, checkout of ``807d4c3``) gave SIGNOFF
PASS with 29 checks passed, and every own check of ``make signoff`` passed
on the same routed results. The release run ``signoff-h-release2``
(``signoff run signoff/trs.toml -j 14 --release``, checkout of ``12057e0``,
same database) gave SIGNOFF PASS with 31 checks passed, each of the five
planted faults caught by its own check and every figure equal to the
record. The two are separate runs because ``signoff`` refuses
``--release`` and ``--record`` together. The commands, the report's lines
and the first release run ``signoff-h-release``, which failed on a planted
fault too weak for this tree, are in run record Sign-off on route-h.

.. list-table::
   :header-rows: 1

   * - Checks of ``signoff-h-full``
     - Result
   * - lock, rebuilt, placement, size, structure, grid, design, crossings,
       equiv, macros, bench, coverage, electrical, parasitics, slack,
       corners, lvs, exceptions, clocks, constrained, sdc, gatesim,
       routing, power, drc, rtl, mutants, ir, goals
     - pass (29)
   * - frozen, antenna, levels, faults, record
     - not applicable, because nothing is frozen, the kit has no antenna
       rules, there is no lower level, the faults are planted only at a
       release and the run wrote the record

``signoff-h-release2`` passed the same 29 checks and also ``faults`` and
``record``, with ``frozen``, ``antenna`` and ``levels`` not applicable.

``route-h`` was first built in steps, not by one ``make signoff``. ``make
place`` ran on a clean checkout with ``build/`` empty, the flow's tree and
global-route stages ran in a scratch folder with the same committed files
(``grt-h-tap``, 3 threads), and that folder was copied into ``build/``,
where ``make finish THREADS=14`` routed it to GDS (run record First routes,
route-h). ``clean-h`` later rebuilt it from a fresh clone with an equal DEF
(Release 1.1 below).

``route-h`` takes out the four clock root repeaters of ``route-g``, whose
17 ps a stage at SS every branch had been balanced to (436.4 ps of
insertion at SS). The register tree's delay chain now stands beside the
``clk`` tree's first buffer, so both trees share the one root wire and its
estimate error, and no macro driver hangs on the root net. Routed and
extracted, the clk insertion delay is 323.0 ps at SS and 231.2 ps at FF.
The detailed route ended clean after 5 passes in 1 h 35 min. The variants
that were tried and the pass counts are in run record First routes,
route-h.

``route-h`` also carries the fixes for ``route-b``'s classes of miss:

* a reworked floorplan with the scoreboard pairs at the west strip's north
  and south edges (run record Floorplan rework),
* slot clock gates that open on the merge registers (``7a73130``, below),
* timing margins at global route set from ``route-b``'s measured gap (run
  record Global-route estimate against extraction),
* ``test_mode`` buffered after the tree,
* a clock tree with spaced wires and no stray sinks (run records Floorplan
  rework and First routes),
* scan chains stitched clock gate by clock gate and repaired to a hold
  margin of their own (run record Hold buffers by class),
* a power grid with supply pins every 10.8 um on M8 and M9 (run record
  Power grid and static IR drop),
* each ``scan_out`` buffer at its pin (integration notes, Timing models).

RTL freeze and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is at ``a9449af``. The outline has been fixed since then, with
a die of 219.456 x 137.160 um and a core of 217.296 x 135.000 um (plan,
Floorplan). The pin order (``handoff/trs_pins.txt``), the block abstract
(``handoff/trs.lef``) and the Liberty models at SS and FF
(``handoff/trs_slow.lib``, ``handoff/trs_fast.lib``) are committed, all
written from ``route-h``'s routed database by ``make handoff``. Against
``route-b``'s, which were delivered before, the signal pins are unchanged
and only the supply pins moved, with the new grid (33 VDD and 34 VSS shapes
on M8 and M9 against 17 and 18). The sign-off compares each file with the
one rebuilt from the routed database, and ``signoff-h-full`` passed
``rebuilt``. ``make check-model`` finds every setup and hold arc of
``route-h``'s models equal to the block's own timing, and every
clock-to-output arc within its tolerance at both corners (worst 4.9 ps
early at FF on ``dispatch_valid[15]``, within 2%), now that each
``scan_out`` buffer sits at its pin (integration notes, Timing models).

Two RTL changes have been made since the freeze, each for a failing check:

* The four-state reset simulation found X in three descriptor bits from
  the walker's unreset position registers, which are now cleared in reset
  (``de7c6d1``). ``route-c``'s synthesized and globally routed netlists
  pass (verification, Reset with unknown state).
* Sign-off's setup check on ``route-b`` failed by 91.9 ps at the enables
  of the scoreboard's slot clock gates (``signoff-b-full``, 12 endpoints),
  whose clock runs some 110 ps ahead of their registers. The slot gates now
  open on the merge registers alone, and the slot search drives the
  register inputs (``7a73130``). In ``fp-b`` the worst clock path at global
  route is +72.5 ps, against +13.2 ps at the gate enables in ``fp-a``.
  Bench, coverage and mutants pass on it unchanged (27 of 30, 15 of 20).

Targets
~~~~~~~

Measured on ``route-h`` (the RTL of ``7a73130``, the flow of ``06a7a9b``),
in its sign-off run ``signoff-h-full`` unless another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - core clock
     - 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty
     - setup WNS +65.2 ps at SS, extracted
     - ``signoff-h-full``
   * - hold
     - met at FF, 10 ps uncertainty
     - +4.2 ps at FF, +9.8 ps at TT, +17.3 ps at SS, extracted, in both
       modes
     - ``signoff-h-full``
   * - walk of a 3840x2160 frame
     - at most 4,100 cycles
     - 4,092
     - ``signoff-h-full``
   * - queue access
     - at most 7 cycles
     - 6 at every port, own queue and farthest queue
     - ``signoff-h-full``
   * - completions
     - two a cycle
     - 2.00 a cycle over 14 open words
     - bench run ``drift``
   * - cells
     - about 48,000 placed
     - 57,883 placed, 59,700 routed without fill, decap and taps (51,305
       synthesized)
     - ``route-h``
   * - steal window
     - 4 to 16, nearest 48,000 cells
     - 4
     - ``synth-w8``, ``synth-w4``
   * - outline
     - 1.6 to 1 from 48%
     - 219.456 x 137.160 um die, 48.0% placed, 51.0% routed
     - ``route-h``
   * - pins
     - cores 0-7 north, 8-15 south, in order, the rest west
     - floorplan check passes
     - ``route-h``
   * - Vt mix
     - SLVT at most 32% of cells
     - 10.0%
     - ``route-h``
   * - insertion delay
     - at most 350 ps to every flop and SRAM clock pin
     - 323.0 ps at SS, 231.2 ps at FF, routed and extracted
     - ``route-h`` (``scripts/check_clocks.tcl``)
   * - skew
     - within 80 ps
     - 47.3 ps at SS, 45.2 ps at FF, routed and extracted
     - ``route-h`` (``scripts/check_clocks.tcl``)
   * - clock-pin slew
     - at most 60 ps at TT
     - 54.7 ps
     - ``signoff-h-full``
   * - port registers
     - within the sign-off's band of their mean
     - 16.7 ps at SS, 18.2 ps at FF (62.5 ps allowed)
     - ``signoff-h-full``
   * - layers
     - signals on M1 to M7
     - routed on M1 to M7
     - ``route-h``
   * - static IR drop
     - within 3% per rail
     - 1.41% on VDD, 1.22% on VSS
     - ``signoff-h-full``
   * - electrical
     - no slew, capacitance or fanout violation
     - none
     - ``signoff-h-full``
   * - DRC and routing
     - no class of error beyond a stock block's
     - none judged, the deck ran on 62 of 308 windows
     - ``signoff-h-full``
   * - power
     -
     - 150.1 mW, sign-off's estimate (136.1 mW of it in the macros' views)
     - ``signoff-h-full``
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - ``signoff-h-full``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 70% (27 of 30, 14 of 20)
     - ``signoff-h-full``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - ``signoff-h-full``

The design is one flat level, so the sign-off's timing is already flat and
no separate flat timing run is needed. Timing and power through the 20
macros rest on their typical-only views and are estimates (integration
notes, Estimates).

Own checks
~~~~~~~~~~

The project's own checks cover what the sign-off does not measure, and
``make signoff`` runs them after it. On ``route-h``:

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Result
   * - scan shift and capture through all 24 chains
     - ``scripts/scan_sim.sh``
     - pass on the routed netlist
   * - four-state reset, no control output unknown
     - ``scripts/xcheck.sh``
     - pass on the routed and the synthesized netlists
   * - clock insertion and skew at SS and FF
     - ``scripts/check_clocks.tcl``
     - pass, 323.0 ps and 47.3 ps at SS, 231.2 ps and 45.2 ps at FF
   * - Vt mix, cell count, macro count, utilization, pin sides and order,
       layers, scan chains
     - ``scripts/check_floorplan.tcl``
     - pass
   * - Liberty models against the block's port timing
     - ``scripts/check_model.tcl``
     - pass at SS and FF

Each own check was seen to fail on a planted fault (the verification
document lists those of the simulations, run record Sign-off on route-h the
others), and the release run plants each of them again as a ``[[fault]]``.
The port-register spread of the design review's finding R13 is the
sign-off's own ``clocks`` check, so no script of ours repeats it.

Open at release
~~~~~~~~~~~~~~~

These items did not block the sign-off of 1.0:

* In 1.0 and 1.1 the bench test ``full_words_every_port`` stayed out of
  the run list, with its row in ``signoff/pending``, because it asked for
  ``complete_ready`` low at idle ports, against the interface
  (Completions). The mainline's bench has it corrected and in the run list
  (run record Completion ready at idle ports).
* ``signoff-h-full`` left nine mutant survivors, six in control (14 of 20,
  at the bar of 70%). Four tests now kill five of them, and the other four
  are equivalent at the ports or would need a test that pins one design's
  timing. The port-8 reset survivor is killed only in the form that the
  test was written against. The draws of ``function-10`` and
  ``signoff-eco-a`` kept a narrower form alive (in-flight bits alone not
  reset), which is equivalent within the interface's reset rules. A reset
  shorter than the interface allows would expose it. The side-by-side run
  that shows this is in the verification document (Mutants).
* Hold at FF is +4.2 ps after extraction, from +14.2 ps at global route.

The flow had a routed ECO stage before fill (``flow/eco.tcl``, ``make
finish TRS_ECO=1``), which repaired the extracted timing and routed again
only the nets that it changed. On ``route-b`` (``eco-b``) and on
``route-f`` (``eco-f``) its repairs ran and its detailed route did not
finish. On ``route-f`` each of the router's passes took about 40 minutes,
and it stopped three times with ``DRT-1231`` (run record First routes,
Routed ECO on route-f). It never gave routed figures and has been removed.
The ECO stage that replaced it (``eco/stage.tcl``) is the held-net method
of release 1.1 (below).

Where 1.0's cells, area and power go, by class and unit, and what would
make each large class smaller, is in run record Cells, area and power of
route-h (``make breakdown`` on ``route-h`` and ``signoff-h-full``).

Release 1.1
-----------

.. figure:: eco.png

   Release 1.1 ECO, new cells in green and rerouted nets in yellow

Release 1.1 adds ``CTRL.STEAL_DISABLE``, a register bit with which software
keeps every core on its own queue (interface, Stealing off). Release 1.0
was already at the GPU top level, so 1.1 is a functional ECO on
``route-h``'s routed database. At 1.1's commit the RTL and testbench
changes were patches in ``eco/``, applied to a copy of the 1.0 sources, and
``eco/steal_disable.tcl`` drew the change on the routed database. It added
17 cells in fill sites, moved or removed no 1.0 cell, and routed 35 nets
again while every other net kept its wires. The detailed route was clean
after 5 passes in under ten minutes (plan, Release 1.1 ECO, and run record
Release 1.1 ECO). Its sign-off configuration ``signoff/trs-1.1.toml``, at that
commit, has the same locked limits, a ``[frozen]`` table whose start is
1.0's routed database (ports, pins, pin order, outline and placement kept)
and the ECO's own targets as goals. The pins and the outline are
unchanged, and the top level takes the 1.1 Liberty models and netlist again
(integration notes, Release 1.1).

Release build
~~~~~~~~~~~~~

Both releases were built and signed off by one ``make signoff THREADS=14``
(``scripts/signoff.sh`` of ``31bbe7e``) on ``clean-h``, a fresh clone with
``build/`` empty. The clone was made of ``6bc51bb`` and ran ``make finish
THREADS=14`` in two sittings. The first stopped in the detailed route, and
the second routed again from global route. The clone was then
fast-forwarded to ``31bbe7e``, whose flow inputs are those of ``6bc51bb``,
so ``make`` found the flow up to date and ``make signoff`` went on with
``TRS_ECO_SIGNOFF_ARGS=--release``. A lock folder of the specification
stood beside the clone for 1.1's run only. Its 21 steps all passed, with
``SIGNOFF PASS trs: 29 passed`` for 1.0 and ``SIGNOFF PASS trs-1.1: 32
passed`` for 1.1 (the printout is in run record Sign-off on route-h, Clean
checkout).

The release run ``signoff-eco-release`` passed ``frozen`` (0 changes of
ports, pins, pin order, outline and placement), the goals (17 cells added,
0 moved, 0 removed, 35 nets rerouted), ``routing`` and ``drc`` with no
marker, ``equiv`` against the patched RTL synthesized again, the five
planted faults, and ``record``, with every main figure within 2% of
``signoff-eco-a``'s row. The own checks on the ECO's database passed as
listed in run record Release 1.1 ECO, Release build (chain 20 now holds 449
flops with the new register, 448 in 1.0, and the clock figures are those
of 1.0).

``clean-h``'s detailed route counted the violations of ``route-h`` pass for
pass, its DEF equals ``route-h``'s, and its views equal the 1.0 views
committed at the top of ``handoff/`` (the ``rebuilt`` check). Its ECO's DEF
and views equal those of ``eco-c``, made in the working checkout. So the
make of this repository rebuilds both releases exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.0 (``route-h``)
     - 1.1 (``eco-c``)
     - Run
   * - cells
     - 59,700 routed without fill, decap and taps
     - 17 added, none moved or removed
     - ``signoff-eco-release`` (frozen)
   * - nets routed again
     -
     - 35
     - ``signoff-eco-release`` (frozen)
   * - coverage
     - 597 of 597 lines, 185 of 185 branches
     - 599 of 599 lines, 185 of 185 branches
     - ``signoff-clean-h``, ``signoff-eco-release``
   * - mutants
     - 28 of 30, 17 of 20 in control
     - 28 of 30, 18 of 20 in control
     - ``signoff-clean-h``, ``signoff-eco-release``
   * - bench
     - 16 of 16
     - 16 of 16, with the four tests of the bit
     - ``signoff-clean-h``, ``signoff-eco-release``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``signoff-clean-h``, ``signoff-eco-release``

Setup (+65.2 ps at SS), hold (+4.2 ps at FF), IR drop (1.41% and 1.22%),
power (150.08 mW), clock slew, port skew, the walk (4,092 cycles) and the
queue access (6 cycles) are the same in both (``signoff-clean-h``,
``signoff-eco-release``). With stealing off, the walk of a 3840x2160 frame
takes 4,094 cycles with cores that keep up (verification, Release 1.1).

The earlier ECO run ``eco-a`` failed ``routing`` and ``drc`` on eight
corner-to-corner spacing markers between its wires and the wiring that it
held, and how that was found and fixed is in run record Release 1.1 ECO
(Corner spacing). The mutant survivors of the 1.0 and 1.1 draws are named
in run record Sign-off on route-h (Clean checkout) and answered in the
verification document (Mutants).

Release 1.2
-----------

Release 1.2 is ``route-p`` with the timing ECO of
``eco/timing-route-p.tcl``, at ``6a54a79``. Its recording run is
``signoff-p`` (``make signoff --record``), and its release run
``release-p2``, from a fresh clone with ``build/`` empty, gave SIGNOFF PASS
with the recorded figures and every own check passing. The first release
run, ``release-p1`` at ``3609c5e``, failed ``faults``: three planted
faults wrote into the variant that the checks no longer read. How the
release was built, each run that decided something and what stays open are
in run record Release 1.2 build.

Release 1.2's GDS draws the ``clk`` pin 0.064 um tall on M6, which breaks
the kit's rule M6.W.3. The sign-off's ``drc`` of ``signoff-p`` and
``release-p2`` read a sample of 62 of the die's 308 windows that left the
pin out; a sample drawn with ``--seed 2`` holds it (reported from a clean
checkout of ``be6cb32``, and not repeated on ``route-p`` here).
``route-p`` had no other whole-die DRC run.

Mainline
--------

The mainline is release 1.2's RTL with later documents and benches, and
its flow with the ``clk`` pin at M6's minimum width. At head, ``make
signoff`` builds ``route-q`` with the timing ECO of
``eco/timing-route-q.tcl`` (run record Layout route-q), which is not
released, and ``make ci`` runs the function checks with both extra benches
(verification, Cycle counts at the ports).
