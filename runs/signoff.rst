Sign-off on route-b
===================

No whole sign-off run has been made yet, because ``route-b``'s detailed
routing had not finished (it stood at 84 violations after its sixth pass,
see ``route.rst``). What could run without a routed database was run as
partial runs with their own output folders, on the frozen RTL (``a9449af``)
and ``route-b``'s netlists. A partial run is no sign-off, and every check
that needs the routed database, its GDS or its parasitics (placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, frozen,
levels, faults) has not been run on ``route-b``. ``signoff/pending`` lists
each with what is known.

Function (``signoff-b-function``)
---------------------------------

``signoff run signoff/trs.toml -j 4 --only lock,design,bench,coverage,mutants
--record --out build/signoff/b_function``, which started
``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 208 s
    OPEN  mutants      1 of 2 items passed, 470 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    figures: bench_walk_cycles=4092 bench_access_cycles=6

The goals (walk at most 4,100 cycles, access at most 7) were judged in
``build/signoff/b_goals`` with the bench.

Logic on the globally routed netlist (``signoff-b-logic``)
-----------------------------------------------------------

A copy of the configuration pointed ``files.odb`` at ``route-b``'s
``5_1_grt.odb`` and ``files.synth`` at its synthesized netlist
(``build/draft/trs_grt.toml``, ``--only
lock,size,structure,crossings,equiv,rtl,gatesim``, ``build/draft/grt``).
Detailed routing changes no cell of the netlist, but these figures are
still those of the globally routed netlist, not of the final one.

::

    PASS  size         2 of 2 items passed, 32 s
            note: the design has 46263 of the 96000 cells planned
    PASS  structure    7 of 7 items passed, 36 s
            note: unread inputs that are listed: 53
    PASS  equiv        6 of 6 items passed, 81 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    8 of 8 items passed, 81 s
    PASS  gatesim      22 of 22 items passed, 407 s
    PASS  rtl          6 of 6 items passed, 441 s
    figures: synth_cells=51399

Structure and crossings had already passed on an earlier placed database of
the same flow (``build/draft/out2``), which first showed that the 53 unread
inputs and the six crossing schemes were listed correctly.

Own checks on route-b
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - ``5_1_grt.odb``
     - pass: 48.0% utilization placed, 52.2% after repair, 63,019 standard
       cells (1.31 times 48,000), SLVT 10.4%, 20 macros, 24 chains
   * - ``scripts/check_clocks.tcl``, SS
     - ``5_1_grt.odb``, placement parasitics
     - fail: insertion 413.5 ps, skew 114.2 ps (flops 299 to 396, macros
       350 to 414)
   * - ``scripts/check_clocks.tcl``, FF
     - the same
     - insertion 313.6 ps passes, skew 97.0 ps fails
   * - ``scripts/scan_sim.sh``
     - netlist of ``5_1_grt.odb``
     - pass: 24 chains, 23 of 448 or 449 flops and one of 85
   * - ``scripts/xcheck.sh``
     - netlist of ``5_1_grt.odb``, and the synthesized netlist
     - fail: every control output known, but the sanity scene dispatches X
       in three descriptor bits (``signoff/pending``, row ``xcheck``)

The clock figures count the late arrival with the 5% derate and the clock
port's driver, and rest on estimated parasitics.

Each own check was seen to fail once on a planted fault, in scratch copies
that are not kept: ``check_floorplan.tcl`` on a cut chain, a chain ending on
a synchronizer's first stage, a flop of chain 0 moved to ``pclk``, two
chains joined (897 flops), a forked chain, 36.4% SLVT, 1.61 times the
planned cells, a deleted macro and a deleted scan port; ``check_clocks.tcl``
on a leaf buffer resized to BUFx2 (427 ps at FF), an unclocked flop, a SPEF
of unknown nets and missing inputs; ``scan_sim.sh`` and ``xcheck.sh`` on the
faults listed in the verification document; the view scripts on a pin off
the die edge, a pin without a shape, a model written with both corners
loaded and a truncated SPEF.
