Sign-off on route-h
===================

``signoff-h-full`` is the sign-off run on ``route-h``'s routed database,
GDS and netlists (the RTL of ``7a73130``, the flow of ``06a7a9b``, see
``route.rst``), from the checkout of ``807d4c3`` after ``make handoff``:

::

    signoff run signoff/trs.toml -j 14 --record --out build/signoff/full

It wrote ``runs/signoff.csv`` and gave SIGNOFF PASS in 1,376 s:

::

    PASS  lock, rebuilt, placement, size, structure, grid, design,
          crossings, equiv, macros, bench, coverage, electrical,
          parasitics, slack, corners, lvs, exceptions, clocks,
          constrained, sdc, gatesim, routing, power, drc, rtl, mutants,
          ir, goals
    N/A   frozen, antenna, levels, faults, record
    SIGNOFF PASS trs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items from its report (``build/signoff/full/report.json``):

::

    setup/func/SS   0.065173 ns, u_scoreboard.merge_tag[1]$_DFFE_PP_/QN to u_scoreboard.g_slot[27].stored_mask[4]$_DFF_P_/D
    hold/func/SS    0.017298 ns, complete_data[255] to u_complete.g_port[15].stored_second[15]$_DFF_P_/D
    hold/func/TT    0.009804 ns, scan_in[18] to u_scoreboard.g_slot[23].stored_mask[18]$_DFF_P_/SI
    hold/func/FF    0.004244 ns (the shift mode alike)
    slew/func/TT    54.686 ps (at most 60), g_core[1].u_port.dispatch_data[26]$_DFF_P_/CLK; 0 of 10403 pins over
    port_skew/func/SS/clk  0.016703 ns (at most 0.0625); 0 of 1956 port registers over
    drop/VDD        1.4084 % (at most 3), 9.86 mV at g_core[1].u_queue.u_ram.u_macro (88.754, 119.424)
    drop/VSS        1.219 % (at most 3), 8.53 mV at g_core[0].u_queue.u_ram.u_macro (55.264, 119.04)
    total           150.1 mW on the run test=workload,seed=1, mode func, corner TT
    all             90 % (at least 85), 27 of 30 caught
    control         70 % (at least 70), 14 of 20 caught

The drc check ran the deck on 62 of the die's 308 windows, and the
routing check held nets with a non-default rule to the LEF's spacing, as
its notes say. Six control mutants survive (in ``trs_scoreboard.sv``,
``trs_walker.sv``, ``trs_port.sv`` and ``trs_queue.sv``), which meets the
bar of 70% exactly.

The own checks ran on the same routed results by ``make signoff
THREADS=14`` (``build/signoff_logs``), beside a sign-off step that stopped
at once because it was given ``--release`` and ``--record`` together:
``scripts/xcheck.sh`` on both netlists (``XCHECK PASS``),
``scripts/scan_sim.sh`` (``SCAN PASS``), ``scripts/check_clocks.tcl`` at
SS (323.0 ps, 47.3 ps) and FF (231.2 ps, 45.2 ps),
``scripts/check_floorplan.tcl`` (51.0% utilization, 59,700 standard cells,
SLVT 10.0%, 24 chains) and ``make check-model`` (every setup and hold arc
equal, worst clock-to-output 4.2 ps early at SS and 4.9 ps early at FF on
``dispatch_valid[15]``).

Release runs
------------

The first release run, from the checkout of ``807d4c3`` with the record
committed, read the same database:

::

    signoff run signoff/trs.toml -j 14 --release --out build/signoff/release

    FAIL  faults       4 of 5 items passed, 624 s
            fail weak_clock_leaf: the command exited with 0 and did not print 'clk insertion delay is'
    SIGNOFF FAIL trs (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The planted fault of ``scripts/check_clocks.tcl`` made the ``clk_regs``
leaf buffer with the most sinks (``clkbuf_leaf_19_clk_regs``, 24 sinks) a
BUFx2, which on ``route-h`` left the latest sink at 323.0 ps, so the check
passed on it. The fault (``tests/faults/weak_clock_buffer.tcl``, now
``weak_clock_root``) makes the clock root buffer and ``clkbuf_0_clk``
BUFx2 instead. In a scratch copy of ``route-h``'s database the check then
failed at 372.4 ps at SS (``clkbuf_0_clk`` alone gave 341.1 ps, the root
buffer alone 356.5 ps). ``signoff-h-release2``, the same command from
the checkout of ``12057e0``, gave SIGNOFF PASS:

::

    PASS  faults       5 of 5 items passed, 579 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trs: 31 passed; not applicable: frozen, antenna, levels

Each fault was caught by the message that it names:

::

    signals_on_m8            'flow/config.mk sets MAX_ROUTING_LAYER to M8, not M7'
    open_reset_synchronizer  'scene_ready is unknown'
    swapped_scan_inputs      'scan_trace: chain 3 starts at scan_in[4]'
    weak_clock_root          'clk insertion delay is'
    edited_model_arc         'FAIL scene_valid setup (rise)'

Both release runs read a build made in this order, not a ``make signoff``
from a fresh clone. ``make place`` ran on a clean checkout with
``build/`` empty. The tree and global route ran in a scratch folder with
the committed files of ``06a7a9b`` and were copied into ``build/``. Then
came ``make finish``, ``make handoff`` and ``make signoff``, which found
the flow up to date.

Clean checkout
--------------

``clean-h`` is 1.0's clean-checkout run (run table): a fresh clone of
``6bc51bb`` with ``build/`` empty, ``make finish THREADS=14`` (detailed
route 23,765, 4,352, 3,600, 139 and 0 violations over 5 passes, as
``route-h``, and a DEF equal to ``route-h``'s), then a fast-forward to
``31bbe7e`` and ``TRS_ECO_SIGNOFF_ARGS=--release make signoff THREADS=14``,
which found the flow up to date and ran both releases' sign-off and own
checks (run records Releases, and Release 1.1 ECO, Release build):

::

    PASS  flow (31 s)
    PASS  views (231 s)
    PASS  eco_synth (242 s)
    PASS  eco (1268 s)
    PASS  eco_views (194 s)
    PASS  signoff (2098 s)
    PASS  eco_signoff (3076 s)
    PASS  xcheck_final (29 s)
    PASS  xcheck_synth (24 s)
    PASS  scan_sim (100 s)
    PASS  clocks_slow (79 s)
    PASS  clocks_fast (86 s)
    PASS  layout (25 s)
    PASS  model (342 s)
    PASS  eco_xcheck_final (29 s)
    PASS  eco_xcheck_synth (25 s)
    PASS  eco_scan_sim (90 s)
    PASS  eco_clocks_slow (70 s)
    PASS  eco_clocks_fast (65 s)
    PASS  eco_layout (22 s)
    PASS  eco_model (300 s)
    21 passed, 0 failed

1.0's run in it, ``signoff-clean-h`` (``signoff run signoff/trs.toml -j 7
--out build/signoff/full``), gave:

::

    SIGNOFF PASS trs: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 2083 s
    PASS  record       17 of 17 items passed, 0 s

No lock folder of the specification stood beside the clone for that run,
so ``lock`` had nothing to compare. ``signoff run signoff/trs.toml --only
lock`` on the same clone, once one did, passed (2 of 2 items). Every
figure equals ``signoff-h-full``'s: setup +65.2 ps at SS, hold +4.2 ps at
FF, IR drop 1.41% on VDD, power 150.08 mW, coverage 597 of 597 lines and
185 of 185 branches, the walk 4,092 cycles. Its mutant draw, with the four
tests added for ``signoff-h-full``'s survivors, caught 28 of 30, and 17 of
20 in control (survivors: slot 5's ``filled``, the walker's
``~scene_end`` and port 8's in-flight bits in control; ``engine_upper[24]``
and queue 7's write gate among all). Each is recorded with its reason in
doc/verification.rst (Mutants). The own checks on its database: XCHECK
PASS on both netlists, SCAN PASS, clk insertion 323.0 ps and skew 47.3 ps
at SS and 231.2 ps and 45.2 ps at FF, the layout check, and the model check
at SS and FF (worst clock-to-output 4.2 ps and 4.9 ps early).

Sign-off on route-g
===================

``signoff-g-full`` and ``signoff-g-full2`` are the whole sign-off runs on
``route-g``'s routed database, GDS and netlists (the RTL of ``7a73130``,
the flow of ``d6dd9c2``, see ``route.rst``). ``make signoff THREADS=14
TRS_SIGNOFF_ARGS=--record`` ran the first from the same checkout as the
flow. It gave SIGNOFF FAIL on two causes alone. The ``rebuilt`` check found
the committed hand-off views still ``route-f``'s, and the pending rows
``trs:slack``, ``trs:electrical``, ``trs:drc`` and ``trs:routing`` had
nothing left under them. ``make handoff`` then copied ``route-g``'s LEF and
Liberty models to ``handoff/`` (pins unchanged), the four rows were
removed, and the second run read the same database:

::

    signoff run signoff/trs.toml -j 14 --record --out build/signoff/full2

It gave SIGNOFF PASS, with 29 checks passed and ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable. Its figures are in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-g-full2``
   * - setup slack
     - +59.5 ps
   * - hold slack
     - +1.4 ps
   * - power
     - 150.48 mW
   * - cell area
     - 9,017.8 um2
   * - wire length
     - 684,565 um
   * - timed endpoints
     - 47,201

No slew, capacitance, fanout, DRC or routing violation was reported, and
the ``clocks`` and ``ir`` checks passed. The full text of both runs stayed
in the build folder, which was not kept, so only these figures and the
checks' verdicts are recorded here; the IR drop figures were not copied
out.

The own checks of ``make signoff`` ran on the same routed results.
``scripts/xcheck.sh`` on both netlists, ``scripts/scan_sim.sh``,
``scripts/check_floorplan.tcl`` and ``make check-model`` passed.
``scripts/check_clocks.tcl`` passed at FF (289.0 ps insertion, 50.2 ps
skew) and failed at SS, with 436.4 ps of insertion against 350 ps (skew
51.9 ps) at ``g_core[8].u_port.back_data[53]``.

Sign-off on route-f
===================

``signoff-f-full`` is the whole sign-off run on ``route-f``'s routed
database, GDS and netlists (the RTL of ``7a73130``, the flow of
``d097367``, see ``route.rst``). ``make signoff THREADS=14
TRS_SIGNOFF_ARGS=--record`` ran it from the same checkout as the flow:

::

    signoff run signoff/trs.toml -j 14 --record --out build/signoff/full

It wrote ``runs/signoff.csv``. It read the pending list committed before
it, in which the rows ``trs:ir`` and ``trs:clocks`` still described
``route-b``; those are removed, and rows for ``routing`` and ``drc`` are
added, in the commit of this record.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      1 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  bench        16 of 16 items passed, 261 s
    PASS  macros       11 of 11 items passed, 261 s
    OPEN  electrical   11 of 13 items passed, 272 s
    PASS  parasitics   3 of 3 items passed, 275 s
    PASS  corners      11 of 11 items passed, 280 s
    OPEN  slack        30 of 36 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  power        4 of 4 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 1005 s
    FAIL  clocks       16 of 17 items passed, 1006 s
    PASS  constrained  19 of 19 items passed, 1006 s
    PASS  sdc          21 of 21 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1034 s
    FAIL  drc          3 of 5 items passed, 1040 s
    PASS  rtl          6 of 6 items passed, 1097 s
    FAIL  ir           2 of 3 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1168 s
    FAIL  routing      5 of 7 items passed, 1500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trs (not signed off): 22 passed; failed: routing, ir, drc, clocks, rebuilt; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The open and failed items:

::

    fail hold/func/FF: -0.019074 ns (at least 0), g_core[10].u_queue.head[2]$_SDFF_PP0_/QN
         to g_core[9].u_queue.write_word[51]$_DFF_P_/SI; 128 of 22446 endpoints miss, by 0.7244 ns in all
    fail hold/func/TT: -0.013256 ns, the same path; 22 endpoints miss
    fail hold/func/SS: -0.011551 ns, scan_in[17] to u_scoreboard.g_tag[0].stored_mask[24]$_DFF_P_/SI; 4 miss
         (and the shift mode alike)
    fail slew/func/SS: 11 pins over; worst u_scoreboard.g_slot[28].stored_mask[4]$_DFF_P_/SI 0.3655 ns
         (at most 0.32), _70036_/B1 0.3569 ns (and the shift mode alike)
    fail rules/Rect_Only/M4: 3, clknet_0_u_scoreboard.g_tag[2].capture_clk at 19.256 25.116 um
    fail rules/Rect_Only/M6: 3, pclk at 0.336 70.800 um
    fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (19.24, 25.10)
    fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         at (19.25, 25.15)
    fail pending/*: nothing fails under the pending row trs:ir: remove the row
    fail pending/*: nothing fails under the pending row trs:clocks: remove the row
    fail handoff/trs.lef: differs from build/views/trs.lef (and both Liberty models)

Setup is met in both modes at every corner, worst +54.3 ps at SS in func
(``u_scoreboard.merge_word[1]`` to the slot registers of slot 27), against
+103.2 ps with the 100 ps margin on the flow's global-route estimate. The
hold misses were first read here as scan shift links alone; the full list
(``route.rst``, Routed ECO on route-f) has 54 SI pins, 44 D pins and 30
address and enable inputs of the queue macros among the 128 at FF. The
worst are links between the ``clk_regs`` and ``clk`` trees, where the
capturing flop's clock arrives some 45 ps after the launching one's, and
the estimate's margins (8 ps for scan shift, 15 ps for the rest) did not
cover them once extracted. Static IR drop is 1.41%
on VDD and 1.22% on VSS (``ir-d-new`` estimated 1.39% and 1.21%). The
clock slew at TT and the port registers' spread pass. The routing and DRC
misses are the detailed router's last violations (``route.rst``).

After the run, ``make handoff`` copied ``route-f``'s LEF and Liberty models
to ``handoff/`` (the pin order was unchanged), and ``signoff run
signoff/trs.toml --only lock,design,rebuilt`` passed on them. The own
checks ran on the same routed results, beside the sign-off run, with the
commands of ``make signoff``: ``scripts/xcheck.sh`` on the routed and
synthesized netlists (``XCHECK PASS``), ``scripts/scan_sim.sh``
(``SCAN PASS``, 10,403 flops captured), ``scripts/check_clocks.tcl`` at SS
(334.0 ps, 50.4 ps) and FF (235.8 ps, 41.3 ps), ``scripts/check_floorplan.tcl``
(50.9% utilization, 59,144 standard cells, SLVT 10.1%, 24 chains) and
``make check-model`` (every arc within its tolerance at both corners,
worst clock-to-output 7.3 ps early at FF on ``dispatch_valid[8]``).

Sign-off on route-b
===================

``signoff-b-full`` is the first whole sign-off run, on ``route-b``'s routed
database, GDS and netlists (the RTL freeze ``a9449af``, the flow of
``fdc6394`` to global route, then detailed routing and fill without the
ECO, see ``route.rst``). It ran in both modes, ``func`` and ``shift``, from
a checkout of ``43d40a2`` (the frozen RTL with the bench of ``fe5a933``):

::

    signoff run signoff/trs.toml -j 14 --record --out build/signoff/full

It wrote ``runs/signoff.csv``. The pending list it read is the one
committed with this record, so every failed item has its row there.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  macros       11 of 11 items passed, 115 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 131 s
    OPEN  electrical   7 of 13 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 165 s
    OPEN  slack        33 of 36 items passed, 173 s
    PASS  corners      11 of 11 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 250 s
    PASS  power        4 of 4 items passed, 484 s
    OPEN  ir           0 of 2 items passed, 621 s
    PASS  routing      6 of 6 items passed, 650 s
    PASS  drc          3 of 3 items passed, 665 s
    PASS  exceptions   3 of 3 items passed, 672 s
    OPEN  clocks       14 of 16 items passed, 672 s
    PASS  constrained  19 of 19 items passed, 672 s
    PASS  sdc          21 of 21 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  gatesim      24 of 24 items passed, 788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN trs (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The open items:

::

    fail setup/func/SS: -0.091927 ns (at least 0), u_scoreboard.merge_bit[44]$_SDFFCE_PP0P_/QN
         to u_scoreboard.g_slot[3].u_identity_gate.u_icg/ENA; 12 of 22455 endpoints miss, by 0.3122 ns in all
    fail hold/func/FF: -0.005858 ns (at least 0), complete_data[120]
         to u_complete.g_port[7].stored_second[8]$_DFF_P_/D; 45 of 22446 endpoints miss, by 0.0899 ns in all
    fail hold/shift/FF: the same
    fail slew/func/SS: 283 pins over; worst g_core[7].u_queue.u_write_gate.u_icg/SE 4.46 ns (at most 0.32)
         (and TT, FF and the shift mode alike)
    fail slew/func/TT: 124.1 ps (at most 60), u_walker.enq_data[96]$_DFF_P_/CLK; 17 of 10403 pins over
         (clocks, and the shift mode alike)
    fail drop/VDD: 6.9713 % (at most 3), 48.8 mV at g_core[7].u_queue.u_ram.u_macro (214.196, 119.424)
    fail drop/VSS: 5.9234 % (at most 3), 41.5 mV at g_core[7].u_queue.u_ram.u_macro (214.196, 119.04)

Setup and hold are what the routed ECO was to repair. Extracted, the
scoreboard's slot gate enables lost about 90 ps against the flow's estimate
at global route. The slew misses come from ``test_mode``, which ``route-b``'s
flow held constant and so never buffered; the flow has buffered it since
``727e08b``. IR drop is judged with the supplies fed only at the block's ten
M9 pin shapes on each rail, and is worst at queue macro 7 in the north-east
corner.

Notes of the run that bear on what was judged: the sign-off's DRC deck ran
on 62 of the die's 308 windows, and 36,753 markers in 15 rules that stock
blocks also break were not judged. ASAP7 has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins with no device extracted. The two
macro types have no layout and were taken as their LEF pins. Timing through
the macros rests on their typical views. Power and IR drop count the macros
only as far as their Liberty states. Equivalence and the RTL comparison ran
with ``scan_en`` and ``test_mode`` at 0. Mutants: 27 of 30 over all modules
and 15 of 20 in control logic (bars 26 and 14).

An earlier whole run on the same results (``build/final2/signoff.log``)
came from a checkout outside the project's folder, where the lock could not
be compared, and read the pending list of the previous stop. It found the
same four open checks and failed 15 others only on stale pending rows. It
is not the record.

Own checks on route-b
---------------------

Run on ``route-b``'s routed results (``build/final2``), from the same
checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - ``6_final.odb``
     - pass: 52.2% utilization, 63,019 standard cells (1.31 times 48,000),
       SLVT 10.4%, 20 macros, pins, signals on M1 to M7, 24 chains
   * - ``scripts/check_clocks.tcl``, SS
     - ``6_final.odb``, ``6_final.spef``
     - fail: insertion 404.1 ps, skew 125.6 ps
   * - ``scripts/check_clocks.tcl``, FF
     - the same
     - fail: insertion 275.1 ps, skew 84.6 ps
   * - ``scripts/xcheck.sh``
     - ``6_final.v``
     - fail: ``port 0 dispatched 00X1X340c0000000, expected
       00012340c0000000``; every control output known
   * - ``scripts/scan_sim.sh``
     - ``6_final.v``
     - pass

The layout check first stopped on the routed database, since its layer
check called a ``dbWire`` method that this OpenROAD lacks. It now walks each
wire with ``dbWireDecoder``. On a copy of ``6_final.odb`` with one wire
planted on M8 (``build/planted``) it fails with ``planted_m8 is routed
above M7``.

Each own check was also seen to fail once on a planted fault in the
previous stop, in scratch copies that are not kept: ``check_floorplan.tcl``
on a cut chain, a chain ending on a synchronizer's first stage, a flop of
chain 0 moved to ``pclk``, two chains joined (897 flops), a forked chain,
36.4% SLVT, 1.61 times the planned cells, a deleted macro and a deleted
scan port; ``check_clocks.tcl`` on a leaf buffer resized to BUFx2 (427 ps at
FF), an unclocked flop, a SPEF of unknown nets and missing inputs;
``scan_sim.sh`` and ``xcheck.sh`` on the faults listed in the verification
document; the view scripts on a pin off the die edge, a pin without a
shape, a model written with both corners loaded and a truncated SPEF.

The Liberty models were checked later, from a checkout of ``ee48aa6`` with
the changed view scripts and ``scripts/check_model.tcl``.
``scripts/views.sh`` rebuilt the views from ``route-b``'s routed results
into ``build/views``, and ``make check-model`` compared both models with
the routed block:

::

    arcs        count worst (ps)  port and edge                block     model
    setup         876      -0.00  pwdata[25] fall               20.4      20.4
    hold          872       0.00  scene_data[52] fall          128.3     128.3
    clk-to-out   2296      -9.69  scan_out[22] fall            514.4     504.7
    Model check passed at the slow corner
    clk-to-out   2296     -11.46  scan_out[22] fall            345.8     334.3
    FAIL scan_out[21] clk-to-out (rise): model 325.8 ps, block 336.1 ps, apart by more than 6.7 ps
    Model check failed at the fast corner: 6 problems

Setup and hold agreed from the first run. The clock-to-output tables took
four tries, all on the same routed results:

.. list-table::
   :header-rows: 1

   * - Models written with
     - Tables read at
     - Clock-to-output arcs failed, SS and FF
     - Worst at SS
   * - 4 fF on every output (``func.sdc``)
     - 4 fF, in a scratch session
     - not counted
     - ``prdata[0]`` 11 ps late
   * - no output load
     - 4 fF
     - 500 and 351
     - ``scan_out[18]`` 60.1 ps early
   * - each output loaded with its own wire
     - 4 fF
     - 8 and 20
     - ``scan_out[22]`` 31.2 ps late
   * - no output load
     - 4 fF plus the pin's capacitance
     - 0 and 6
     - ``scan_out[22]`` 9.7 ps early

The cause was in how the tables are read. ``write_timing_model`` gives
each output the port's wire inside the block as its pin capacitance and
indexes the table by the whole load on the driver, that capacitance
included. Read at the outside load alone, the tables missed the wire, and
loading each output with its wire while writing put the wire in twice on
the long ``scan_out`` nets. The models are now written with no output load,
and the check reads each table at the SDC's load plus the pin's
capacitance, as a timer does. What is left fails at FF on ``scan_out[21]``
to ``scan_out[23]``, whose models are 7 to 11.5 ps early. Their pins sit at
the south end of the west edge and their ``BUFx2`` drivers 100 to 165 um
from them, and the table counts the long wire as a lumped load on the
driver, without the delay along it. Buffering the ``scan_out`` ports at the
pins would shorten those wires. The miss stands in ``signoff/pending``.

The model check was seen to fail on a copy of the slow model whose rising
setup arc of ``scene_valid`` was made 20 ps later
(``tests/faults/model_setup_arc.tcl``): ``FAIL scene_valid setup (rise):
model -28.9 ps, block -48.9 ps, apart by more than 2.0 ps``. The fault
entries of ``signoff/trs.toml`` plant that fault and one from each earlier
list above. Only this one was run by hand.

The supply check of ``scripts/abstract.tcl`` was seen to fail on a scratch
copy of ``route-b``'s routed database whose ``VSS`` pin kept its seven M8
straps and lost its M9 ones: ``has no VSS shape on M9``.
