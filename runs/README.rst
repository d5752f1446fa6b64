Sheridan-TRS runs
=================

Each row is one run of the flow. Figures are from the flow's own reports
(``logs/asap7/trs/base/*.json`` and ``reports/``) in the named build folder,
at the slow corner, with ideal clocks before the clock tree, unless the
record says otherwise. Cells
are standard cells without taps. ``runs/routed.png`` and ``runs/clock.png``
show release 1.2's ``route-p`` with its timing ECO routed and its clock
nets (``make pictures-routed``), and ``routed_h.png`` and ``clock_h.png`` release 1.0's
``route-h`` in the same way. ``runs/placed.png`` and ``runs/congestion.png`` show
``route-e`` at global route, its cells and the congestion map of a global
route with the flow's reserves (``scripts/pictures.tcl`` on its
``5_1_grt.odb``). ``runs/grt.png`` and ``runs/grt_congestion.png`` show the mainline's
``grt-i`` in the same way (``make pictures-grt``), and ``grt_k.png`` and
``grt_k_congestion.png`` release 1.2's ``grt-k``. ``releases.rst`` gives
how each release was built and signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - ``synth-w8``
     - ``09110c8``, window 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 55,786 cells, 13,435 um2 with macros
     - ``window.rst``
   * - ``synth-w4``
     - ``168c052`` with the window set to 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 51,198 cells, 12,848 um2 with macros
     - ``window.rst``
   * - ``place-d50``
     - RTL of ``5835a7a``, the flow of ``7201337`` at placement density 0.50
     - detailed placement and a trial global route
     - not kept
     - not kept
     - not kept
     - 36
     - not run
     - not kept
     - ``placement.rst``
   * - ``place-2``
     - ``7201337``
     - detailed placement and a trial global route
     - +73.5
     - 0
     - -16.5 before the clock tree, not repaired
     - 0 (28.2% usage)
     - not run
     - 52,268 cells, 8,073 um2, 47.6% with macros and taps
     - ``placement.rst``
   * - ``route-a``
     - RTL of ``4dfcd84``, the flow of ``e2fd6d4`` with the macros on the
       nearest leaf and no root buffer
     - detailed routing, stopped in its first pass
     - +3.7 after the tree's repair
     - 0 after the tree's repair
     - repaired to 10 ps margin with 6,959 buffers
     - 13 at 25% reserve, 0 at 12%
     - 18,226 at 80% of the first pass
     - 62,091 cells after repair
     - ``route.rst``, ``clock-tree.rst``
   * - ``cts-t1`` to ``cts-t6``
     - the placement of ``route-a``, tree alone in scratch sessions
     - clock tree without repair
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - not kept
     - ``clock-tree.rst``
   * - ``route-b``
     - RTL of ``a9449af`` (freeze), the flow of ``fdc6394``, detailed
       routing run again from global route with 64 passes, fill without
       the ECO
     - routed database and GDS, whole sign-off run ``signoff-b-full``
     - -91.9 extracted (-2.8 at global route)
     - -312.2 extracted, 12 endpoints
     - -5.9 extracted at FF, 45 endpoints (repaired to a 10 ps margin with
       7,558 buffers on the estimate)
     - 0 at 5% reserve on M4 to M7 (26.4% usage)
     - 0 after 22 passes of the router
     - 53,030 cells placed, 63,019 routed, 52.2% with macros and taps
     - ``route.rst``, ``signoff.rst``, ``hold.rst``
   * - ``route-c``
     - RTL of ``51f7a93`` (walker reset), the flow of ``727e08b``
     - global route
     - +11.7 after global-route repair
     - 0 after global-route repair
     - repaired to 10 ps margin with 7,340 buffers
     - 0 at 5% reserve on M4 to M7 (26.06% usage)
     - not routed
     - 52,891 cells placed, 62,693 after repair, 52.1% with macros and taps
     - ``route.rst``
   * - ``route-d``
     - ``route-c``'s placement, the clock tree of ``7c57056``
     - global route
     - +1.5 after global-route repair
     - 0 after global-route repair
     - repaired to 10 ps margin with 6,265 buffers
     - 0 at 5% reserve on M4 to M7 (26.06% usage)
     - not routed
     - 62,151 cells after repair, 51.9% with macros and taps
     - ``clock-tree.rst``, ``hold.rst``
   * - ``f1``
     - ``route-d``'s placement, the clock tree of this record (wide tree
       wires, 8 ohm/um estimate)
     - global route
     - +6.6 after global-route repair
     - 0 after global-route repair
     - repaired to 10 ps margin with 4,635 buffers
     - 0
     - not routed
     - not kept
     - ``clock-tree.rst``
   * - ``fp-a``
     - RTL of ``ee48aa6``, scoreboard pairs at the strip's north and south
       edges
     - global route
     - +13.2 after global-route repair
     - 0 after global-route repair
     - repaired to 10 ps margin with 6,737 buffers
     - 0 at 15% reserve on M4 to M7 (27.6% usage)
     - not routed
     - 67,642 cells after repair, 52.1% with macros and taps
     - ``floorplan.rst``
   * - ``fp-b``
     - ``fp-a`` with the slot clock gates of ``7a73130``
     - global route
     - +24.8 (``scan_en`` paths, which sign-off holds constant); +72.5 on
       clock paths
     - 0 after global-route repair
     - repaired to 10 ps margin with 6,214 buffers
     - 0 at 15% reserve on M4 to M7 (27.3% usage)
     - not routed
     - 66,898 cells after repair, 51.9% with macros and taps
     - ``floorplan.rst``
   * - ``eco-b``
     - ``route-b``'s ``5_2_route.odb``, the routed ECO of ``flow/eco.tcl``
     - ECO repairs and the router's first pass, stopped in its second pass
     - +7.2 on the resizer's estimate (-91.9 on the flow's extraction before)
     - 0 on the estimate (-1,206.9 on the flow's extraction before)
     - +10.0 on the estimate with 463 new hold cells (-3.9 at FF on the
       flow's extraction before)
     - not reported by the incremental route of the 1,026 changed nets
     - 4,075 after the first pass, 2,628 at 70% of the second
     - 501 cells added and 15 resized, not routed to the end
     - ``route.rst``
   * - ``route-e``
     - RTL of ``7a73130`` (slot clock gates), the flow of ``c12d06f``:
       reworked floorplan, grid and clock tree, scan chains gate by gate,
       margins from ``timing-gap.rst``
     - global route, built twice with the same figures (the second time
       by ``make signoff`` from a new checkout of ``241cefb``); detailed
       routing stopped after seven passes on 12 threads
     - +102.4 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - repaired to 15 ps margin with 6,807 buffers
     - 0 at 5% reserve on M4 to M7 (28.3% usage)
     - 412 after the seventh pass, 3 h 11 min
     - 51,325 synthesized, 57,882 placed, 62,564 after repair, 52.0% with
       macros and taps
     - ``floorplan.rst``, ``hold.rst``, ``clock-tree.rst``, ``route.rst``
   * - ``grt-leaf``
     - ``route-e``'s ``4_cts.odb``; scratch: M4 to M7 at 12%, the 13 wide
       clock leaves at the default rule
     - global route with its repairs
     - +103.5 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - +15.0, 257 buffers at global route
     - 0 at 12% reserve on M4 to M7
     - not routed
     - 67,335 cells at global route
     - ``floorplan.rst``
   * - ``grt-stray``
     - ``route-e``'s ``3_place.odb``; scratch: stray clock sinks moved to
       their nearest leaf buffer, M4 to M7 at 12%
     - clock tree and global route with their repairs
     - +100.6 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - +14.8, 6,537 buffers after the tree and 257 at global route
     - 0 at 12% reserve on M4 to M7 (28.7% usage)
     - not routed
     - 67,313 cells at global route
     - ``floorplan.rst``
   * - ``cts2-t0`` to ``cts2-t10``, ``cts2-f2``
     - ``route-b``'s ``3_place.odb``, scratch clock trees
     - clock tree alone
     - not timed
     - not timed
     - not repaired
     - not routed
     - not run
     - insertion and skew per tree in the record
     - ``clock-tree.rst``
   * - ``ir-b``, ``ir-d-old``, ``ir-d-new``
     - ``scripts/ir_estimate.tcl`` on ``route-b``'s routed database, and on
       ``route-d``'s ``4_cts.odb`` with the old and the new grid
     - static IR estimate
     - not timed
     - not timed
     - not timed
     - 0 (``ir-d-old``, ``ir-d-new`` global route)
     - not run
     - drops per rail in the record
     - ``power-grid.rst``
   * - ``grt-hold``, ``grt-hold8`` (``grt-hold8b``)
     - ``route-e``'s ``3_place.odb``, the flow of ``grt-stray`` with scan
       shift paths repaired to 5 ps and 8 ps of hold margin, functional
       paths to 15 ps (``grt-hold8b``: the passes after the tree in the
       other order, 3,403 buffers, 63,891 cells, in ``hold.rst`` alone)
     - clock tree and global route with their repairs
     - +100.5 and +90.1 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - +15.0 with SI held out; 3,229 and 3,319 buffers
     - 0 at 12% reserve on M4 to M7 (28.6% usage)
     - not routed
     - 63,734 and 63,813 cells at global route
     - ``hold.rst``
   * - ``route-f``
     - RTL of ``7a73130``, the flow of ``d097367`` (stray clock sinks moved,
       12% reserve, hold by class, ``scan_out`` buffers at their pins),
       ``make signoff`` from a clean checkout
     - routed database and GDS, whole sign-off run ``signoff-f-full``
     - +54.3 extracted (+103.2 at global route with the 100 ps margin)
     - 0 extracted
     - -19.1 extracted at FF, 128 endpoints (54 SI, 44 D, 30 queue-macro
       inputs; +10.1 at global route with every SI pin timed); 3,329
       buffers
     - 0 at 12% reserve on M4 to M7 (28.6% usage)
     - 6 after 30 passes, 4 h 34 min, all ``Rect Only`` on two wide clock
       wires
     - 51,325 synthesized, 57,883 placed, 63,896 at global route, 50.9%
       with macros and taps
     - ``route.rst``, ``hold.rst``, ``signoff.rst``
   * - ``eco-f``
     - ``route-f``'s ``5_2_route.odb``, the routed ECO of ``flow/eco.tcl``
       (5 ps hold margin on extracted wires, the router's violation nets
       at the default rule, a retry on ``DRT-1231``), ``make finish
       TRS_ECO=1`` on 14 threads, run twice
     - ECO repairs and three tries of the detailed route, none finished
     - +54.3 on the stage's extraction before, no setup repair needed
     - 0 before
     - +5.1 on the resizer's estimate (-19.1 at FF on the stage's
       extraction before, the same as sign-off's)
     - not reported by the incremental route of the 402 changed nets
     - 3,158 after the first pass and 2,425 after the second in the second
       try, 4,155 and 3,405 after the first two passes of the third, about
       40 min a pass;
       ``DRT-1231`` stopped each of the three tries, the stage ended with
       an error after 3 h 58 min
     - 204 cells added and 1 resized, not routed to the end
     - ``route.rst``
   * - ``grt-lead40``
     - ``route-f``'s ``3_place.odb``; scratch: queue macro clocks 40 ps
       ahead of the latest sink
     - clock tree and global route with their repairs, one thread
     - +100.4 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - +15.0; 2,888 buffers
     - 0 at 12% reserve on M4 to M7 (28.6% usage)
     - not routed
     - 63,422 cells at global route
     - ``hold.rst``
   * - ``route-g``
     - RTL of ``7a73130``, the flow of ``d6dd9c2`` (four root repeaters,
       spaced clock wires at the default width, 45% and 35% reserve on M2
       and M3, 20% slew margin at global route), ``make signoff`` from a
       clean checkout
     - routed database and GDS, sign-off runs ``signoff-g-full`` and
       ``signoff-g-full2`` (SIGNOFF PASS)
     - +59.5 extracted (+100.9 at global route with the 100 ps margin)
     - 0 extracted
     - +1.4 extracted (+13.7 at global route); 840 buffers at global
       route, 753 after the tree
     - 0 at 12% reserve on M4 to M7 (31.4% usage)
     - 0 after 6 passes, 2 h 44 min
     - 57,883 placed, 65,210 at global route; clk insertion 436.4 ps at
       SS, over the 350 ps target
     - ``route.rst``, ``signoff.rst``
   * - ``grt-h-bare``, ``grt-h-rep2``, ``grt-h-rep4``, ``grt-h-tap``
     - ``route-g``'s placement (repeated by ``make place`` on a clean
       checkout), clock root variants of ``flow/macro_clocks.tcl`` in
       scratch folders
     - clock tree and global route with their repairs, 3 threads
     - +99.5 to +100.4 after global-route repair to a 100 ps margin
     - 0 after global-route repair
     - +12.1 to +14.5; 6 to 489 buffers at global route
     - 0 at 12% reserve on M4 to M7 (``grt-h-tap``: 31.3% usage)
     - not routed
     - SS insertion on the global routes 345.6, 394.3, 454.0 and 349.0 ps
     - ``route.rst``
   * - ``route-h``
     - RTL of ``7a73130``, the flow of ``06a7a9b`` (clock root tap in
       place of the repeaters), ``grt-h-tap``'s global route, ``make
       finish THREADS=14``
     - routed database and GDS, sign-off run ``signoff-h-full`` (SIGNOFF
       PASS), release runs ``signoff-h-release`` (failed on a planted
       fault too weak for this tree) and ``signoff-h-release2`` (SIGNOFF
       PASS)
     - +65.2 extracted (+100.4 at global route with the 100 ps margin)
     - 0 extracted
     - +4.2 extracted (+14.2 at global route); 146 buffers at global route
     - 0 at 12% reserve on M4 to M7 (31.3% usage)
     - 0 after 5 passes, 1 h 35 min
     - 51,305 synthesized, 57,883 placed, 59,700 routed without fill,
       decap and taps, 51.0%; clk insertion 323.0 ps at SS
     - ``route.rst``, ``signoff.rst``
   * - ``clean-h``
     - fresh clone of ``6bc51bb`` with ``build/`` empty, ``make finish
       THREADS=14`` through global route and into the detailed route,
       which was stopped in its third pass; in a later session ``make
       finish THREADS=14`` again, which started the detailed route over;
       then fast-forwarded to ``31bbe7e`` for ``make signoff``
     - GDS (13,160 s of flow stages, 8,228 s of them in the detailed
       route beside other runs), then the ECO and both sign-off runs
     - as ``route-h``
     - as ``route-h``
     - as ``route-h``
     - as ``route-h``
     - 23,765, 4,352, 3,600, 139 and 0 over 5 passes, as ``route-h``;
       its DEF equals ``route-h``'s
     - as ``route-h``
     - ``signoff.rst``, ``eco.rst``
   * - ``eco-a``
     - ``route-h``'s routed database, ``make eco`` (``eco/steal_disable.tcl``
       on 8 threads), release 1.1; repeated by a second ``make eco`` with
       byte-equal views
     - routed database and GDS, sign-off run ``signoff-eco-a`` (28
       passed, ``routing`` and ``drc`` failed on 8 corner-spacing markers)
     - +65.2 extracted
     - 0 extracted
     - +4.2 extracted
     - incremental global route of the 35 changed nets
     - 0 after 4 passes, 4.5 min; sign-off found 8 corner markers
     - 17 cells added, 0 moved, 0 removed, 35 nets rerouted
     - ``eco.rst``
   * - ``eco-c``
     - ``route-h``'s routed database, ``make eco`` with the script of
       ``9af6319`` (held shapes near the changed nets as obstructions,
       held wires' patches) before its name sort of the changed nets, 8
       threads
     - routed database and GDS; ``clean-h`` repeats it with an equal DEF,
       and its release run ``signoff-eco-release`` gave SIGNOFF PASS
     - +65.2 extracted (``signoff-eco-release``)
     - 0 extracted
     - +4.2 extracted
     - incremental global route of the 35 changed nets
     - 0 after 5 passes, 8.6 min beside another run; none in sign-off
     - 17 cells added, 0 moved, 0 removed, 35 nets rerouted
     - ``eco.rst``
   * - ``grt-i``
     - mainline, RTL of ``7e0e066`` (``CTRL.STEAL_DISABLE`` in the RTL),
       flow of head, fresh clone with ``build/`` empty, ``make grt
       THREADS=14``
     - global route (53 min)
     - +98.5 after global-route repair to a 100 ps margin
     - 0
     - +14.1; 179 buffers at global route
     - 0 (30.5% usage)
     - not run
     - 51,501 synthesized, 57,633 placed, 64,370 instances at global
       route, 38.7% standard cells; clk insertion 361.4 ps at SS on the
       global routes, over the 350 ps limit
     - ``mainline.rst``
   * - ``eco-regression``
     - ``route-h``'s routed database, ``make eco-regression`` (release
       1.1's edits on the ECO stage of head, 8 threads)
     - routed database and GDS
     - not timed
     - not timed
     - not timed
     - incremental global route of the 35 changed nets
     - 0 after 5 passes (145, 11, 11, 11, 0), as ``eco-c``
     - 17 cells added; DEF equal to ``eco-c``'s
     - ``mainline.rst``
   * - ``ci-i``
     - CI dry run of ``048e07f`` (mainline), fresh clone, empty ``HOME``,
       ``bash .ci/run`` on 8 threads
     - global placement (1,333 s), function checks and ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage 599 of 599 and 185 of 185, mutants 28 of
       30 and 17 of 20 in control; 5 passed, 0 failed
     - ``mainline.rst``
   * - ``cts-j0``
     - release 1.2's first macro gates (ICGx1 and a BUFx16f at each pin,
       write gates fed 30 ps earlier still), slot mask gate first form, 10
       threads, stopped after the tree
     - clock tree
     - not read
     - not read
     - 3,451 hold buffers after the tree
     - not routed
     - not run
     - 51,601 synthesized; padding's latest sink 388.2 ps, 448 balance
       buffers
     - ``release-1.2.rst``
   * - ``grt-j``
     - ``cts-j0``'s placement, tree rerun with ICGx5 macro gates fed like
       1.0's drivers, 12 threads
     - global route (21 min from the tree)
     - +100.8 after global-route repair to a 100 ps margin
     - 0
     - +14.5; 2,542 buffers after the tree, 605 at global route
     - 0 (30.4% usage)
     - not run
     - 56,634 placed, 61,452 standard cells and 8,849.8 um2 at global
       route with taps; clk insertion 353.6 ps at SS on the global routes,
       over the 350 ps limit, skew 62.0 ps
     - ``release-1.2.rst``
   * - ``grt-k``
     - ``fdf5358``: final slot gates, ICGx5 macro gates in the RTL, write
       pins' lead kept through the padding, spine gate split; 11 threads
     - global route (18 min from the tree)
     - +102.7 after global-route repair to a 100 ps margin
     - 0
     - +15.0; 2,145 buffers after the tree, 347 at global route
     - 0 (29.9% usage)
     - not run
     - 51,513 synthesized, 56,806 placed, 60,914 standard cells and
       8,801.5 um2 at global route with taps; clk insertion 336.2 ps and
       skew 55.7 ps at SS on the global routes, 247.9 and 54.8 ps at FF
     - ``release-1.2.rst``
   * - ``grt-l``
     - ``grt-k``'s flow with the queue's ``write_word`` register left out
       (``grt-l.patch``), 4 threads
     - global route
     - +101.3 after global-route repair to a 100 ps margin
     - 0
     - +7.9; 1,443 buffers after the tree, 1,462 at global route
     - 0 (28.2% usage)
     - not run
     - 49,352 synthesized, 54,444 placed, 58,877 standard cells and
       8,336.2 um2 at global route with taps; clk insertion 342.7 ps and
       skew 57.7 ps at SS, 246.0 and 64.4 ps at FF
     - ``release-1.2.rst``
   * - ``ci-k2``
     - CI at ``42b62e2`` in ``ci-k``'s clone, empty ``HOME``, ``bash
       .ci/run`` on 8 threads, the flow from global placement on
     - global placement (702 s), function checks, gate activity and
       ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage passed, mutants 26 of 30 and 18 of 20 in
       control; 6 passed, 0 failed (``ci-k`` before the stitch fix: 5
       passed, the floorplan check failed)
     - ``release-1.2.rst``
   * - ``route-m``
     - ``81c4e46``, ``make signoff THREADS=14`` with ``--record``
     - global route; detailed route stopped in its second pass
     - not read
     - not read
     - -19.8 before global-route repair; 2,191 buffers after the tree,
       1,130 at global route
     - 0 (30.0% usage)
     - not run
     - 57,220 cells and 8,749.4 um2 at global route; clk insertion
       356.6 ps (over 350) and skew 78.7 ps at SS on the global routes, a
       trunk net routed 116.9 um for 37.4 um
     - ``release-1.2.rst``
   * - ``g-n``
     - ``7c9d05b``: delay cells of the SRAM flavour for hold; 6 threads
     - global route
     - +100.5 after global-route repair to a 100 ps margin
     - 0
     - +15.0; 2,112 buffers after the tree, 272 at global route
     - 0 (30.0% usage)
     - not run
     - 56,411 cells and 8,689.5 um2 at global route; clk insertion
       337.9 ps and skew 51.2 ps at SS on the global routes, 234.4 and
       38.2 ps at FF
     - ``release-1.2.rst``
   * - ``g-r12``
     - ``g-n``'s placement, tree stage with the tree builder's dummy
       loads; 1 thread
     - tree (``make do-cts``), then a scratch global route
     - not read
     - not read
     - 2,103 buffers after the tree
     - not read
     - not run
     - 916 dummy loads, 131 balance buffers; clk insertion 346.4 ps and
       skew 65.9 ps at SS on the scratch global route (``g-n``'s tree on the
       same route: 341.1 and 51.7 ps)
     - ``release-1.2.rst``
   * - ``route-n``
     - ``g-n`` routed by ``make signoff THREADS=14`` (``--record``) at
       ``3d60b4a``; its sign-off ``signoff-n0``
     - GDS and sign-off
     - +29.4 at SS (``signoff-n0``), under the 40 ps goal
     - 0
     - +2.1 at FF (``signoff-n0``), under the 4 ps goal
     - 0
     - 0 after detailed routing (1 h 3 min)
     - 56,411 cells, 8,689.5 um2; 654,863 um of wire; 77.40 mW; clk
       insertion 308.6 ps and skew 49.9 ps at SS routed and extracted
     - ``release-1.2.rst``
   * - ``signoff-n``
     - ``route-n`` with the timing ECO (``make timing-eco``, variant
       ``eco``) at ``4d42de9``, ``make signoff THREADS=14`` (``--record``)
     - GDS and sign-off
     - +46.4 at SS
     - 0
     - +4.6 at FF
     - 0
     - 0
     - 56,415 cells, 8,689.8 um2; 77.40 mW; 28 checks passed, ``rebuilt``
       failed until the views were committed
     - ``release-1.2.rst``
   * - ``signoff-n2``
     - ``signoff run -j 7`` at ``c67f2a4`` on ``signoff-n``'s build, with
       the views in ``handoff/``
     - sign-off
     - +46.4 at SS
     - 0
     - +4.6 at FF
     - 0
     - 0
     - SIGNOFF PASS, 30 checks passed; figures equal the record
     - ``release-1.2.rst``
   * - ``ci-n``
     - CI at ``c67f2a4`` on a fresh clone, empty ``HOME``, ``bash
       .ci/run`` on 8 threads
     - global placement (618 s), function checks, gate activity, view
       comparison faults and ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage passed, mutants 26 of 30 and 18 of 20 in
       control; 7 passed, 0 failed
     - ``release-1.2.rst``
   * - ``place-p``
     - ``fd6e01a``: the repaired RTL, flow of ``eefd7d5`` at placement
       density 0.60, 14 threads
     - global placement, diverged (GPL-0305)
     - not reached
     - not reached
     - not reached
     - stalled at 0.32
     - not run
     - 51,642 cells synthesized
     - ``release-1.2.rst``
   * - ``p-d62``, ``p-d64``, ``p-nort``
     - ``place-p``'s ``3_2_place_iop.odb`` at four threads with
       ``PLACE_DENSITY`` 0.62, 0.64, and 0.60 without routability
     - global placement
     - not recorded
     - not recorded
     - not recorded
     - 0.099, 0.100, 0.099
     - not run
     - HPWL 493,436, 479,253 and 484,262 um
     - ``release-1.2.rst``
   * - ``g-p``
     - ``5e3b9e6``: the repaired RTL at placement density 0.62, ``make
       finish THREADS=14``
     - global route
     - +100.4 after global-route repair to a 100 ps margin
     - 0
     - +14.8; 2,055 buffers after the tree, 437 at global route
     - 0 (29.4% usage)
     - not run
     - 56,346 cells at global route; clk insertion 337.7 ps and skew
       55.0 ps at SS on the global routes, 239.9 and 45.6 ps at FF
     - ``release-1.2.rst``
   * - ``ci-p``
     - CI at ``5bf7c7c`` on a fresh clone, empty ``HOME``, ``bash
       .ci/run`` on 8 threads
     - global placement (571 s), function checks, gate activity, view
       comparison faults and ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage passed, mutants 26 of 30 and 18 of 20 in
       control, with the extra bench; 7 passed, 0 failed
     - ``release-1.2.rst``
   * - ``route-p``
     - ``g-p`` routed by the same ``make finish THREADS=14``
     - GDS
     - +46.3 at SS (sign-off's timing)
     - 0
     - -0.5 at FF (sign-off's timing)
     - 0
     - 0 after detailed routing (55 min)
     - 643,163 um of wire; 5,014 s from synthesis to GDS
     - ``release-1.2.rst``
   * - ``signoff-p``
     - ``route-p`` with its timing ECO (``eco/timing-route-p.tcl``,
       variant ``eco``), ``make signoff THREADS=14`` (``--record``) on
       the tree of ``426caf2``
     - GDS and sign-off
     - +46.6 at SS
     - 0
     - +4.5 at FF
     - 0
     - 0 in the sign-off's windows; the ``clk`` pin's M6.W.3 lay
       outside them (``route-q.rst``)
     - 56,351 cells, 8,658.9 um2; 77.26 mW; 28 checks passed,
       ``rebuilt`` failed until the views were committed
     - ``release-1.2.rst``
   * - ``signoff-p2``
     - ``signoff run -j 14`` at ``426caf2`` on ``signoff-p``'s build, with
       the views in ``handoff/``
     - sign-off
     - +46.6 at SS
     - 0
     - +4.5 at FF
     - 0
     - 0 in the sign-off's windows; the ``clk`` pin's M6.W.3 lay
       outside them (``route-q.rst``)
     - SIGNOFF PASS, 30 checks passed; figures equal the record
     - ``release-1.2.rst``
   * - ``ci-q``
     - CI at ``3609c5e`` on a fresh clone, empty ``HOME``, ``bash
       .ci/run`` on 8 threads
     - global placement (300 s), function checks, gate activity, view
       comparison faults and ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage passed, mutants 26 of 30 and 18 of 20 in
       control, with the extra bench; 7 passed, 0 failed in 630 s
     - ``release-1.2.rst``
   * - ``release-p1``
     - release run at ``3609c5e``: fresh clone, ``TRS_SIGNOFF_ARGS=--release
       make signoff THREADS=14``
     - GDS, timing ECO, views, own checks and sign-off
     - +46.6 at SS
     - 0
     - +4.5 at FF
     - 0
     - 0
     - SIGNOFF FAIL: ``faults`` 2 of 5 (three faults planted into the
       variant ``base`` while the checks read ``eco``), and ``make
       breakdown`` failed on an unquoted run name; ``record`` 17 of 17;
       flow 5,930 s
     - ``release-1.2.rst``
   * - ``ci-r``
     - CI at ``6a54a79`` on a fresh clone, empty ``HOME``, ``bash
       .ci/run`` on 8 threads
     - global placement (399 s), function checks with both extra benches,
       gate activity, view comparison faults and ``--early``
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - bench 16 of 16, coverage passed, mutants 26 of 30 and 18 of 20 in
       control; 7 passed, 0 failed in 836 s
     - ``release-1.2.rst``
   * - ``release-p2``
     - release run at ``6a54a79``: fresh clone, ``TRS_SIGNOFF_ARGS=--release
       make signoff THREADS=14``
     - GDS, timing ECO, views, own checks and sign-off
     - +46.6 at SS
     - 0
     - +4.5 at FF
     - 0
     - 0 in the sign-off's windows; the ``clk`` pin's M6.W.3 lay
       outside them (``route-q.rst``)
     - SIGNOFF PASS, 30 checks passed, ``faults`` 5 of 5, ``record`` 17
       of 17; 13 of 13 steps passed; flow 5,737 s
     - ``release-1.2.rst``
   * - ``route-q``
     - RTL of ``be6cb32``, its flow with the ``clk`` pin at M6's minimum
       width, ``make finish THREADS=14``
     - GDS
     - +39.4 (the flow's report)
     - 0
     - -4.4 (the flow's report)
     - 0 (global route +100.21 ps)
     - 0 after detailed routing (78 min, 23,723 after its first pass)
     - 643,380 um of wire; 6,893 s from synthesis to GDS
     - ``route-q.rst``
   * - ``timing-q1``
     - ``route-q`` with ``route-p``'s timing ECO, ``signoff run --only
       slack,electrical``
     - sign-off timing
     - +39.7 at SS
     - 0
     - +3.1 at FF
     - 0
     - not run
     - ``electrical`` failed: 14 pins over the slew limit on two nets
     - ``route-q.rst``
   * - ``timing-q2``
     - ``route-q`` with the second form of ``eco/timing-route-q.tcl``
       (the balancing buffer in the SRAM flavour)
     - sign-off timing and ``make signoff`` up to the clock checks
     - +41.8 at SS
     - 0
     - +5.6 at FF
     - 0
     - not run
     - passed; clk skew 77.5 ps at SS (limit 80), not taken
     - ``route-q.rst``
   * - ``drc-q-base``
     - ``make check-drc``'s own rules on ``route-q`` before its timing ECO
     - whole-die DRC
     - not timed
     - not timed
     - not timed
     - 0
     - 12,643 markers of the own rules (M1.S.2, M1.S.5, M3.S.2)
     - not recorded
     - ``route-q.rst``
   * - ``timing-q3``
     - ``route-q`` with the third form of ``eco/timing-route-q.tcl`` (the
       leaf buffer in the LVT flavour), ``signoff run --only
       slack,electrical``
     - sign-off timing
     - +41.8 at SS
     - 0
     - +3.8 at FF
     - 0
     - not run
     - passed; hold goal (4 ps) missed by 0.2 ps
     - ``route-q.rst``
   * - ``signoff-q``
     - ``route-q`` with the third form of ``eco/timing-route-q.tcl`` (the
       leaf buffer in the LVT flavour and ``_65260_`` in the SLVT
       flavour), ``TRS_SIGNOFF_ARGS=--record make signoff THREADS=14``,
       stopped in its whole-die DRC step
     - sign-off and own checks up to the layout check
     - +41.8 at SS
     - 0
     - +3.8 at FF
     - 0
     - 15 corner-spacing faults on M2 to M4 beside ``_65260_``
       (``routing``), 12 of M2.S.6 and M3.S.6 (``drc``)
     - SIGNOFF FAIL on ``routing`` and ``drc``; figures not kept
     - ``route-q.rst``
   * - ``eco-q-rerun``
     - the third form rewritten to source ``route-p``'s edits, rerun on a
       copy of ``route-q``'s build
     - timing ECO
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - DEF equal to ``signoff-q``'s but for the order of two patches of
       one net
     - ``route-q.rst``
   * - ``signoff-q2``
     - ``route-q`` with the form of ``eco/timing-route-q.tcl`` in the tree,
       ``signoff run -j 10 --record`` after ``make handoff``
     - sign-off
     - +40.0 at SS
     - 0
     - +3.8 at FF
     - 0
     - 0 in the sign-off's windows
     - 56,342 cells, 8,658.4 um2; 77.25 mW; 28 checks passed, ``goals``
       failed on a pending row that nothing failed under
     - ``route-q.rst``
   * - ``drc-seed2-q``
     - ``signoff run --only drc --seed 2`` on the same database
     - sign-off DRC
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in 62 windows of another draw
     - passed
     - ``route-q.rst``
   * - ``signoff-q3``
     - ``signoff run -j 12`` on ``signoff-q2``'s database, without the
       setup goal's pending row
     - sign-off
     - +40.0 at SS
     - 0
     - +3.8 at FF
     - 0
     - 0 in the sign-off's windows
     - SIGNOFF OPEN, 29 checks passed, ``goals`` open on hold
     - ``route-q.rst``
   * - ``drc-q``
     - ``make check-drc`` on ``route-q`` with the timing ECO in the tree
     - whole-die DRC
     - not timed
     - not timed
     - not timed
     - 0
     - 12,640 markers of the own rules; the deck's part stopped after
       48 min, before it ended
     - not recorded
     - ``route-q.rst``
