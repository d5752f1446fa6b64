Floorplan rework
================

``route-b`` only routed globally with the router's reserve cut to 5% on M4
to M7. At 12% it still overflowed between the scoreboard macros and the
west strip's east edge (x 40 to 50 um, y 50 to 70 um) and along the backs of
queue macros 0 and 8, its detailed route took 22 passes, and its worst
setup paths, from the scoreboard's merge registers to the slot clock gates,
started in the same place (run records First routes and Sign-off).

Cause
-----

The four scoreboard macros stood in a 2 x 2 block at mid-height on the east
side of the strip, 96 um tall with the gap between its pairs. The middle
band, between the north and south queue macros, is 64 um tall at the same
height, so the block walled the strip off from the middle band except for
its 12 um gap. Everything that leaves the strip eastward passed there or
round the block's ends beside queues 0 and 8: the walker's write spine to
16 queues, the completion wires from 16 ports into the merge, and the
scoreboard's own slot logic, which the placer had to put both west and east
of the block.

Fix
---

The scoreboard pairs now stand at the north and south ends of the strip's
east side, flush with the core edge like the queue macros, with the pin
edges of each pair facing a shared 12 um channel (``flow/macros.tcl``). The
middle of the strip, 51 um tall, is open to the middle band along its whole
height. Outline, pins and pin order are unchanged. The router's reserve on
M4 to M7 is back at 15% (``flow/global_route.tcl``).

``fp-a`` is ``make grt`` with the RTL of ``ee48aa6`` and this floorplan
(build folder ``fpa``, 4 threads). The global route started with overflow
and cleared it in two of its extra passes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              612134        241376           39.43%             0 /  0 /  0
    M3              831302        376100           45.24%             0 /  0 /  0
    M4              717449        204293           28.47%             0 /  0 /  0
    M5              764456        155258           20.31%             0 /  0 /  0
    M6              558574        132437           23.71%             0 /  0 /  0
    M7              599255         19127            3.19%             0 /  0 /  0
    Total          4083170       1128591           27.64%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Scoreboard macros
     - Reserve on M4 to M7
     - Overflow
     - Usage
     - WNS at global route (ps)
     - Hold (ps)
   * - ``route-b``
     - 2 x 2 block at mid-height
     - 12%
     - over after 60 passes
     - not kept
     - not reached
     - not reached
   * - ``route-b``
     - 2 x 2 block at mid-height
     - 5%
     - 0
     - 26.4%
     - -2.8
     - +9.7
   * - ``fp-a``
     - pairs at the north and south edges
     - 15%
     - 0
     - 27.6%
     - +13.2
     - +5.1

The congestion map of ``fp-a`` (``scripts/pictures.tcl`` on its
``5_1_grt.odb``, with the flow's reserves) still shows the densest routing
in the strip's middle and the west end of the middle band, where the
walker, merge and slot logic sit, but no edge over. The slot clock gates'
enables are still the worst setup endpoints of ``fp-a`` at global route
(+13.2 ps), with the gates clocked 116 ps ahead of the merge registers; the
RTL change for them is recorded in the plan (Clocks and resets) and in
``runs/signoff.rst`` once a routed run has it.

The floorplan check (``scripts/check_floorplan.tcl``) passes on ``fp-a``'s
``3_place.odb``. Not checked here: detailed routing of this floorplan.

route-e
-------

``route-e`` has this floorplan with the reworked grid, the clock tree with
wide wires (run record Clock tree insertion delay) and the 100 ps setup
margin at global route. Its first global route had no overflow at 15%, but
the incremental route after the global-route repair overflowed by one or
two tracks in one row of gcells, y 66.1 to 66.7 um and x 50 to 93 um:

::

    violation type: Horizontal congestion
        srcs: net:_06669_ net:_09821_ ... net:clknet_leaf_36_clk_regs
        comment: capacity:20 usage:21 overflow:1
        bbox = (50.7300, 66.1200) - (51.3000, 66.6900) on Layer -

The row holds the VSS and VDD M6 straps of the grid at mid-height, and a
wide clock leaf net (0.12 um on M4) runs in each of its congested gcells,
at the west end of the middle band where the walker, merge and slot logic
are densest. It stayed at 12% on M4 to M7 (and at 20% on M2 and M3). At 5%
on M4 to M7, as ``route-b`` had, the global route and its incremental
routes have no overflow. Routing the clock's leaf nets at minimum width
where they cross this band, or moving the mid-height M6 pair, would let the
reserve go back to 12%, and is not yet tried.

Clock leaves at the default rule (``grt-leaf``)
-----------------------------------------------

``grt-leaf`` is a scratch global route of ``route-e``'s ``4_cts.odb`` (the
rebuild of this session, whose global route gave the same figures as the
first) with the flow's global-route stage run by ``make do-5_1_grt`` on 3
threads, two changes in a scratch copy of ``flow/global_route.tcl``: M4 to M7
at 12%, and the 13 clock leaf nets that the tree had given the wide rule
(leaves longer than 45 um) put back to the default rule. The tree's trunk
nets kept theirs. The first global route, both incremental routes after
repair and the route after power recovery had no overflow. Against
``route-e``'s global route at 5%:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-e``, 5%, wide leaves
     - ``grt-leaf``, 12%, leaves at the default rule
   * - overflow after repair
     - 0 (1 to 2 tracks at 12%, y 66.1 to 66.7 um)
     - 0
   * - setup WNS at SS, flow's estimate with the 100 ps margin
     - +102.4 ps
     - +103.5 ps
   * - hold WNS at FF, flow's estimate; hold buffers added at global route
     - +15.0 ps; 272
     - +15.0 ps; 257
   * - ``scripts/check_clocks.tcl`` at global route, SS insertion and skew
     - 308.8 and 41.7 ps
     - 309.4 and 38.3 ps
   * - the same at FF
     - 193.5 and 26.7 ps
     - 198.5 and 27.7 ps

So the wide rule on those 13 leaves is what needed the 5% reserve, and the
tree stays inside its targets without it on the estimate. Not measured: the
clock-pin slew at TT on those leaves, which was the reason for the rule
(sign-off's ``clocks`` check limits it to 60 ps), and a detailed route of
this variant. The flow is unchanged until a routed run confirms both.

Stray clock sinks (``grt-stray``)
---------------------------------

The wide leaf at mid-height is ``clknet_leaf_36_clk_regs``: its buffer
stands at x 14.7 um among the merge registers, and the tree builder hung
one more flop on it, ``u_scoreboard.g_tag[0].ripe[3]``, 89 um to the east
at x 100 um. That leaf's wire runs along the whole congested row, takes
the wide rule as a leaf longer than 45 um, and gives that flop's clock pin
the block's worst slew. A scratch script read route-e's global-route
database with the TT libraries and the global-route estimate:

::

    EXP clock pins: 10602
    EXP over 60 ps: 1
    EXP 64.927422 {u_scoreboard.g_tag[0].ripe[3]$_SDFF_PP0_/CLK}
    EXP 45.552967 {g_core[9].u_queue.write_word[40]$_DFF_P_/CLK}

A step in ``flow/macro_clocks.tcl`` (scratch copy, ``grt-stray``) moves a
flop that sits more than 25 um from its leaf buffer to the nearest leaf
buffer below the same tree root (the clock net, or the clock gate's
output) when that buffer is at most half as far. On ``route-e``'s placement
it moved 114 flops, ``ripe[3]`` from 89.0 um to 3.8 um, and the tree then
had 129 wide nets instead of 136. With M4 to M7 back at 12%, the stage was
run by ``make do-cts do-5_1_grt`` on 3 threads from ``route-e``'s
``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-e``, 5%
     - ``grt-stray``, 12%
   * - overflow after repair
     - 0 (1 to 2 tracks at 12%)
     - 0
   * - setup WNS at SS, flow's estimate with the 100 ps margin
     - +102.4 ps
     - +100.6 ps
   * - hold WNS at FF, flow's estimate with the 15 ps margin
     - +15.0 ps
     - +14.8 ps
   * - hold buffers after the tree, at global route
     - 6,535, 272
     - 6,537, 257
   * - ``scripts/check_clocks.tcl`` at global route, SS insertion and skew
     - 308.8 and 41.7 ps
     - 310.7 and 37.5 ps
   * - the same at FF
     - 193.5 and 26.7 ps
     - 195.5 and 26.2 ps
   * - clock pins over 60 ps of slew at TT, global-route estimate; worst
     - 1; 64.9 ps
     - 0; 53.9 ps

This keeps the wide rule where it was meant (trunks, and the port leaves
that spread over 45 um along the core's edges), takes the reserve back to
12% and removes the one clock pin over the slew limit on the estimate. It
has not been routed in detail. The step and the 12% reserve are in the
flow since this record was written, for the next implementation run;
``route-e`` was built without them.
