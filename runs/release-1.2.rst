Release 1.2 build
=================

Release 1.2 rebuilds the mainline in full to recover power and area, with
1.0's outline, pins and pin order. This record gives the runs that chose
its changes, in the order they ran, and the build that was routed and
signed off.

The changes
-----------

Each change comes from run record Cells, area and power of route-h, which
broke down release 1.0's database and its sign-off power at TT.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - 1.0 figure it should move
   * - a clock gate on every macro clock pin, enabled by that port's access
       (plan, Macro clock gates)
     - ``trs_queue_ram``, ``trs_score_ram``, ``trs_macro_gate``;
       ``flow/clock_tree.tcl`` and ``flow/macro_clocks.tcl``
     - about 77.5 mW of clock-pin energy in the macros' typical views, of
       150.1 mW in all, estimated from the views' 1.345 pJ an edge
   * - a queue's write clock balanced 30 ps ahead of the other sinks
     - ``flow/macro_clocks.tcl``, ``TRS_MACRO_WRITE_EARLY``
     - 1,995 hold buffers on the queue macros' write pins
   * - the open-word slots' gates open only at the first or last free slot
       and, for the mask, at a lane hit
     - ``trs_scoreboard``
     - 3.321 mW in the 64 slot gates' branches and flops
   * - one tie cell for each queue macro's 64 write-mask pins
     - ``flow/macro_ties.tcl``
     - 1,024 tie cells
   * - no dummy loads from the tree builder
     - ``CTS_ARGS`` in ``flow/config.mk``
     - 916 cells, 84.8 um2, 0.226 mW
   * - the walker's spine gate split in two when placement pulls its flops
       apart
     - ``flow/clock_tree.tcl``, ``TRS_SPLIT_GATES``
     - the tree check's 361.4 ps at SS on ``grt-i``

The bench passed on each form of the RTL (``bench-r12``: 16 of 16 items,
4,092 walk cycles and 6 access cycles, the same as 1.0), and the function
checks of sign-off passed on the first form (``fn-r12``, verification,
Mutants).

The activity of the workload (``tests/gates/baseline.tsv``, written by
``make gate-activity``) gives the macro gates' share of open cycles. A
queue's read and write gates are open in 11.3 to 11.5% of the cycles, the
scoreboard macros' in 2.8 to 15.5%. Of the 64 slot gates, 50 never open
on the workload with the final enables, and only slots 0 to 3 and 28 to
31 open in more than a few cycles. Before, 59 of them were open in 68 to
92% of the cycles.

First tree with macro gates
---------------------------

The first build (``cts-j0``, in ``/var/cache/r12/g1`` with 10 threads)
kept each macro gate as an ICGx1 with a BUFx16f behind it at the pin, and
fed a write gate only from tree nets that brought it in 30 ps before the
earliest tenth of the sinks, counting 75 ps for gate and buffer. Only the
top-level nets qualified, and the wires from them to the gates ran up to
173 um. The padding's estimate then read the latest sink at 388.2 ps, and
448 balance buffers went in, against 252 in ``route-h``:

::

    Balancing pass 0: latest sink 388.2 ps, 363 buffers added
    Balancing pass 2: latest sink 388.5 ps, 9 buffers added

The run was stopped after the tree. Its hold repair had added 3,451
buffers, against 3,025 in ``route-h`` at the same point.

grt-j
-----

``grt-j`` reran the tree on ``cts-j0``'s placement with each gate made an
ICGx5 beside its pin, in place of 1.0's BUFx16f, and fed like 1.0's
drivers (45 ps for the gate, no extra lead in the choice of feed). Its
RTL had the macro gates and the first form of the slot mask gate (open at
any free slot or lane hit, the identity gate at any free slot). The feeds
came from leaf nets 21 to 58 um away, and the padding's latest sink was
291.1 ps (``route-h``: 281.0 ps; ``grt-i``: 292.0 ps). From the CTS stage
to the end of global route it took 21 min on 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-h``
     - ``grt-i``
     - ``grt-j``
   * - synthesized cells (``synth_stat.txt``)
     - 51,325
     - 51,501
     - 51,601
   * - placed standard cells (detailed placement)
     - 57,883
     - 57,633
     - 56,634
   * - hold buffers after the tree, both passes
     - 3,025
     - not read
     - 2,542
   * - hold buffers added at global route
     - 146
     - 179
     - 605
   * - setup WNS at SS after global-route repair, 100 ps margin
     - +100.4 ps
     - +98.5 ps
     - +100.8 ps
   * - hold WNS after global-route repair
     - +14.2 ps
     - +14.1 ps
     - +14.5 ps
   * - standard cells at global route, taps included
     - 64,323, 9,054.3 um2
     - 64,350, 9,072.4 um2
     - 61,452, 8,849.8 um2
   * - overflow
     - 0 (31.27% usage)
     - 0 (30.47% usage)
     - 0 (30.43% usage)

From ``route-h``'s own growth from global route to the final database
(161 cells and 11.8 um2) and its 4,784 taps and other physical cells,
``grt-j`` would end at about 56,830 placed cells and 8,722 um2, against
the goals of 56,000 and 8,750. That is an extrapolation, not a measure.

``make check-tree`` on ``grt-j``'s global routes:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - earliest, latest
   * - SS
     - 353.6 ps (limit 350), fail
     - 62.0 ps
     - ``g_core[14]`` macro ``wclk`` at 291.6 ps, ``u_scoreboard.slot_valid[11]``
   * - FF
     - 251.3 ps
     - 51.8 ps
     - the same ``wclk`` at 199.5 ps, ``u_scoreboard.slot_valid[9]``

The macro pins span 291.6 to 343.4 ps at SS and the flops 312.1 to
353.6 ps, so the write clocks already lead. The padding then still took
the write pins' lead away wherever a chain went in above a leaf that fed
a write gate (design review, PWR-R1). ``route-h`` read 349.0 ps at SS on
the same estimate and 323.0 ps routed. Since the tree check fails,
``grt-j`` was not routed.

Hold buffers fell by about 670 against ``route-h``, not the 2,000 that
the goal needs. A 30 ps lead at SS is about 20 ps at FF, while a queue
macro input needs some 65 ps over its launching flop there (50 ps of the
typical view's hold time and 15 ps of margin), so most write pins still
take one or two delay cells.

grt-k
-----

``grt-k`` is ``make grt`` at ``fdf5358`` (``/var/cache/r12/g2``, 11
threads), with every change of the table above: the final slot gates,
the macro gates as ``trs_macro_gate`` (an ICGx5 in the RTL), the write
pins' lead carried through the padding with its chain rounded (design
review, PWR-R1 and PWR-R3), and the spine gate split. Its first tree
stage stopped on a Tcl error in ``flow/macro_clocks.tcl`` (fixed in
``fdf5358``), and the run went on from the tree. The split moved 32 of
the spine's 109 flops to the twin, the groups 67.3 um apart. The tree
builder then added 33 delay buffers (``grt-j``: 43), the padding's latest
sink was 273.1 ps (``grt-j``: 291.1 ps) and it added 158 balance buffers
(238). The tree stage and global route took 18 min each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-h``
     - ``grt-j``
     - ``grt-k``
   * - synthesized cells (``synth_stat.txt``)
     - 51,325
     - 51,601
     - 51,513
   * - placed standard cells (detailed placement)
     - 57,883
     - 56,634
     - 56,806
   * - hold buffers after the tree, both passes
     - 3,025
     - 2,542
     - 2,145
   * - hold buffers added at global route
     - 146
     - 605
     - 347
   * - setup WNS at SS after global-route repair, 100 ps margin
     - +100.4 ps
     - +100.8 ps
     - +102.7 ps
   * - hold WNS after global-route repair
     - +14.2 ps
     - +14.5 ps
     - +15.0 ps
   * - standard cells at global route, taps included
     - 64,323, 9,054.3 um2
     - 61,452, 8,849.8 um2
     - 60,914, 8,801.5 um2
   * - overflow
     - 0 (31.27% usage)
     - 0 (30.43% usage)
     - 0 (29.93% usage)

``make check-tree`` on ``grt-k``'s global routes passes at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - flops, macro pins
   * - SS
     - 336.2 ps (``route-h`` 349.0 ps, ``grt-i`` 361.4 ps)
     - 55.7 ps
     - 294.8 to 336.2 ps, 280.5 to 324.9 ps
   * - FF
     - 247.9 ps
     - 54.8 ps
     - 200.0 to 247.9 ps, 193.1 to 221.4 ps

The earliest sink at both corners is a queue macro's ``wclk``, and the
latest a queue's ``write_valid`` flop. On ``route-h``'s growth and
physical cells, as for ``grt-j``, ``grt-k`` would end at about 56,290
placed cells and 8,674 um2, against the goals of 56,000 and 8,750, and
with about 2,490 hold buffers against 2,000. These are extrapolations.
``grt-k`` meets the conditions for a detailed route (no overflow, setup
and hold met at global route, the tree check passing), and is the
candidate for it. The pictures ``grt_k.png`` and ``grt_k_congestion.png``
show its cells and the congestion map at global route
(``scripts/pictures.tcl`` on its ``5_1_grt.odb``).

The spine gate
--------------

The tree builder pads every branch to its slowest, which it takes as the
highest mean arrival of a tree's flops. In ``grt-i`` that is the walker's
spine gate, at 314.2 ps at SS on the placement estimate against 306.8 ps
for ``route-h``'s slowest branch (a port's back gate). Of the spine's 109
flops, 86 moved east beside the queue logic that they drive and 23 stayed
beside the walker, 145 um apart. The tree builder puts every clock gate at
the centre of its flops, here in the empty middle between the groups, so
the spine's tree took a third level and 72.6 um leaf wires (35.2 um in
``route-h``). The target rose by 7.4 ps, the register tree's delay chain
took a fourth buffer, and every ungated flop moved a buffer later.

Splitting the spine gate in two before the tree, one gate for each group
of flops, was tried on a copy of ``grt-i``'s placement with the tree
builder and ``flow/macro_clocks.tcl`` alone. The target fell to 303.4 ps,
the delay buffers from 50 to 39, and the padding's latest sink from 289.1
to 279.5 ps (``route-h``: 279.6 ps). Splitting every gate that spans more
than 90 um was worse (286.0 ps). Neither was carried to global route.
``flow/clock_tree.tcl`` now splits the gates in ``TRS_SPLIT_GATES``, the
spine gate alone, when 2-means finds two groups at least 40 um apart. The
twin takes the same clock, enable and test enable, which sign-off's
equivalence check proves as an enable; this has not yet been run on a
netlist with the twin.

grt-l: the queue's write register left out
------------------------------------------

``grt-l`` tried the next lever on the write pins' hold buffers. A queue
registered the spine's descriptor in ``write_word``, 64 flops beside its
macro, and wrote it at the next edge, so each write pin was a short link
from a flop that took one or two delay cells. In ``grt-l`` the macro takes
the descriptor straight from the spine, at the edge where the queue sees
its lane, at ``tail`` plus the write still pending, and the occupancy
counts the entry one edge later as before. The spine's wires then give
the write pins their hold time, and the 16 queues lose 1,024 flops and
their gates. ``grt-l.patch`` is the RTL change against ``28a9f9a``, as
written by ``git diff rtl/`` in the experiment's checkout. On
that RTL the bench passed (16 of 16 items, 4,092 and 6 cycles) and so did
coverage and mutants (``fn-l``: 27 of 30, and 18 of 20 in control). The
flow was ``grt-k``'s, 4 threads, ``/var/cache/r12/g3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-k``
     - ``grt-l``
   * - synthesized cells
     - 51,513
     - 49,352
   * - placed standard cells (detailed placement)
     - 56,806
     - 54,444
   * - setup WNS at SS after detailed placement, ideal clocks
     - +36.7 ps
     - +20.2 ps
   * - hold buffers after the tree, both passes
     - 2,145
     - 1,443
   * - hold buffers added at global route
     - 347
     - 1,462
   * - setup and hold WNS after global-route repair
     - +102.7 ps, +15.0 ps
     - +101.3 ps, +7.9 ps
   * - standard cells at global route, taps included
     - 60,914, 8,801.5 um2
     - 58,877, 8,336.2 um2
   * - overflow
     - 0 (29.93% usage)
     - 0 (28.23% usage)
   * - clk insertion and skew at SS, ``make check-tree``
     - 336.2 ps, 55.7 ps
     - 342.7 ps, 57.7 ps
   * - clk insertion and skew at FF
     - 247.9 ps, 54.8 ps
     - 246.0 ps, 64.4 ps

The cells and area would meet their goals (about 54,250 cells and 8,210
um2 on ``route-h``'s growth), but the hold buffers do not fall: the tree's
flops spread over 56.5 ps at FF against 47.9 ps in ``grt-k``, and the
global-route repair added 1,300 buffers, mostly on crossbar and port
registers, and stopped 7 ps short of its 15 ps margin. The wider spread
was not traced. ``grt-l`` is therefore not taken yet.

CI dry run
----------

``ci-k`` ran ``bash .ci/run`` on a fresh clone of ``fdf5358`` with an
empty ``HOME`` (8 threads). The flow through global placement, the
function checks, the gate activity check, the placed checks and
``--early`` passed, and the floorplan and scan check failed:

::

    FAIL chain 18 ends on the synchronizer stage u_regs.u_sync.first_stage\[0\]$_DFF_P_

The stitcher swapped a chain's last two flops when the last was a
synchronizer's first stage, and here both were, the two bits of
``u_regs.u_sync``. It now moves the last flop that is not a first stage to
the end. Since the stitching is an input of global placement, ``grt-k``'s
database is older than head from that stage on.

``ci-k2`` ran ``.ci/run`` again in the same clone at ``42b62e2``, with an
empty ``HOME``, the flow going on from global placement: 6 passed, 0
failed. The bench passed 16 of 16, coverage passed, and mutants drew 26 of
30 (the bar) and 18 of 20 in control, with the survivors answered in
verification, Mutants. The chains ended on no first stage.

route-m
-------

``route-m`` is ``make signoff THREADS=14`` at ``81c4e46`` with
``TRS_SIGNOFF_ARGS=--record``, the flow from synthesis. Placement ended
at 535,709.7 um of wire (``3_5_place_dp.log``). The split moved 32 of the
spine's 109 flops to the twin, 67.4 um apart, and the balancing's latest
sink was 277.8 ps on its own estimate, with 287 balance buffers. The hold
repair after the tree added 1,790 and 401 buffers (2,191; ``grt-k``
2,145).

At global route the repair found 510 endpoints under the 15 ps hold
margin, the worst at -19.8 ps on ``g_core[8]``'s macro ``raddr_in[2]``,
and added 931 and 199 buffers (``grt-k``: 347 in all). The run had 57,220
standard cells and 8,749.4 um2 without taps, no overflow (29.99% usage),
and the clock check on the global routes failed at SS:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - flops, macro pins
   * - SS
     - 356.6 ps (limit 350), fail
     - 78.7 ps
     - 290.1 to 356.6 ps, 277.9 to 347.8 ps
   * - FF
     - 250.3 ps
     - 61.6 ps
     - not read

``make signoff`` runs through, so the detailed route had started; it was
stopped in its second pass, since the run did not meet the conditions
for a detailed route.

The cause is one tree wire. A scratch script read every clk sink's
arrival at SS on the balancing's own estimate (placement, 8 ohm/um, on
``4_cts.odb``) and on the global routes (``5_1_grt.odb``): 248.4 to
273.7 ps on the first, 290.1 to 356.6 ps on the second. Along the latest
sinks' clock paths the growth sits in the ungated tree's second level:
``clknet_1_0_0_clk``, 37.4 um from pin to pin, was routed 116.9 um long
on M4 and M5, south to y = 38 um and back up to its loads at y = 64 and
76 um, and its wire capacitance rose from 6.7 to 20.8 fF. The stage from
``clkbuf_1_0_0_clk`` to ``clkbuf_2_1_0_clk`` took 50.2 ps against 22.0 ps
on the estimate, so the whole west half of the tree came late, the
scoreboard's slot 26 mask flops latest. The other tree nets with spaced
wires were routed 1.22 times their pin-to-pin length in all.

Three scratch global routes of ``route-m``'s ``4_cts.odb`` (one thread,
with the flow's layer adjustments and 30 congestion passes but without
the flow's timing data and repairs) did not repeat the detour, so it came
with the stage's timing-driven route and the repairs' incremental routes:

.. list-table::
   :header-rows: 1

   * - Scratch global route
     - clk insertion at SS
     - clk skew at SS
   * - as in the flow, M4 to M7 for clocks
     - 341.9 ps
     - 53.7 ps
   * - M5 to M7 for clocks
     - 325.3 ps
     - 65.8 ps
   * - no spaced-wire rule on the tree nets
     - 332.2 ps
     - 56.7 ps

None of the three is taken: the clock layers from M5 take 17 ps of
insertion away but widen the skew by 12 ps, and the spaced wires keep
coupling off the trunks. The tree is balanced on an estimate that does
not see a detour, and a detour of one trunk net moves half the tree;
``make check-tree`` at global route is what catches it, as here.

Delay cells of the SRAM flavour (``g-n``, ``route-n``)
-------------------------------------------------------

The third attempt on the hold-buffer goal uses the SRAM flavour's
``HB4xp67`` for hold. In the kit's FF tables at the smallest slew and
load it gives 42.0 ps rising against 28.6 ps for the LVT cell, at the
same area, so a pin that needs 65 ps takes two cells where it took three.
The flow reads that flavour's buffer library at both corners beside the
LVT and SLVT ones and bars all its cells but the HB delay cells, which
only the hold repairs use (``flow/config.mk``, ``clock_tree_repair.tcl``,
``pre_global_route.tcl``). Synthesis reads no such library.

``g-n`` is ``make grt`` of that change (6 threads). Its synthesis and
placement equal ``route-m``'s (12,927.5 um2 synthesized, 535,709.7 um
after placement), and so does its tree (the same split and a latest sink
of 277.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-m``
     - ``g-n``
   * - hold buffers after the tree, both passes
     - 2,191 (``HB4xp67``, LVT)
     - 2,112 (``HB4xp67``, SRAM flavour)
   * - endpoints under the hold margin at global route, buffers added
     - 510, 1,130
     - 298, 272
   * - standard cells and area at global route, without taps
     - 57,220, 8,749.4 um2
     - 56,411, 8,689.5 um2
   * - clk insertion and skew at SS on the global routes
     - 356.6 ps, 78.7 ps (fail)
     - 337.9 ps, 51.2 ps
   * - clk insertion and skew at FF on the global routes
     - 250.3 ps, 61.6 ps
     - 234.4 ps, 38.2 ps
   * - setup and hold WNS after global-route repair
     - not read
     - +100.5 ps (100 ps margin), +15.0 ps
   * - overflow
     - 0 (29.99% usage)
     - 0 (30.00% usage)

The delay cells took 79 buffers off the repair after the tree, 3.6%: the
count follows the endpoints below the margin, about one cell each, not
the delay that each needs. ``g-n``'s global route had no detour, and its
repair added 272 buffers, so it ends at 2,384 hold buffers, against the
goal of 2,000. With the hold-buffer goal missed by three attempts
(``grt-k``, ``grt-l`` and this one), it stands in ``signoff/pending``
under ``hold_buffers``, and the cell goal, which the hold buffers decide,
under ``placed_cells``.

``g-n`` meets the conditions for a detailed route, and ``route-n`` goes on
from its global route with 14 threads.

route-n
-------

``route-n`` is ``g-n`` routed: ``make signoff THREADS=14`` with
``TRS_SIGNOFF_ARGS=--record`` in the same build folder at ``3d60b4a``,
whose flow inputs equal ``g-n``'s, so the flow went on from global route.
The detailed route took 3,939 s (1 h 3 min, 28.0 GB at its peak) and ended
with no violation and 654,863 um of wire. The flow step took 4,239 s in
all.

The own checks of ``make signoff`` passed on its routed database: the
views' pins, pin order and outline equal 1.0's (``views_unchanged``), the
four-state checks on the routed and synthesized netlists, the scan
simulation (capture of 10,404 flops), the floorplan and scan check
(56,411 standard cells: 47,580 LVT, 6,734 SLVT or 11.9%, 2,097 of the SRAM
flavour) and the models check at both corners. The clock check on the
extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - flops, macro pins
   * - SS
     - 308.6 ps
     - 49.9 ps
     - 271.2 to 308.6 ps, 258.6 to 301.2 ps
   * - FF
     - 212.6 ps
     - 36.7 ps
     - 183.4 to 212.6 ps, 176.0 to 200.5 ps

Its sign-off, ``signoff-n0``, passed 26 checks, equivalence among them,
which the spine gate's twin now meets, and failed two. ``rebuilt`` was
expected, since ``handoff/`` held no 1.2 views. ``goals`` failed on two of
release 1.2's goals:

::

    fail setup_slack_ns: 0.029392 (at least 0.04)
    fail hold_slack_ns: 0.002129 (at least 0.004)
    figures: ... cell_area_um2=8689.5 wire_length_um=6.5486e+05 power_mw=77.401 ...

Two setup endpoints at SS were under 40 ps, both from
``u_scoreboard.merge_word[4]`` to tag 0's ``stored_mask[31]`` and
``[11]`` (29.4 and 35.5 ps), and three hold endpoints at FF under 4 ps:
``complete_data[118]`` to port 7's ``stored_first[6]`` and
``stored_second[6]`` (2.1 and 3.4 ps) and ``scan_in[19]`` to
``u_regs.acknowledge``'s ``SI`` (3.8 ps). Every other path met both goals
(next worst: 51.1 ps of setup, 4.6 ps of hold).

Timing ECO
----------

The five endpoints are fixed on ``route-n``'s routed database by the
routed ECO stage, as a scripted stage of ``make signoff``
(``eco/timing-1.2.tcl``, ``make timing-eco``, into the flow variant
``eco``). Both setup paths run through ``_66247_``, an AOI21x1 that drives
17.5 fF of wire at a 237 ps slew, and the first also through ``_71769_``,
an AO22x1 that drives 17.4 fF at 225 ps: a BUFx4f beside each takes its
wire. The hold endpoints have 441 ps and 742 ps of setup slack at SS, and
an HB1xp67 goes in before each pair of pins. The stage placed the four
cells within 6.0 um of their anchors, removed 6 fill cells and routed the
8 changed nets again in 153 s, holding every other net; the flow's final
steps took 280 s.

Dummy loads (``g-r12``)
-----------------------

The design review left open what leaving out the tree builder's dummy
loads costs in skew (design review, PWR-R12). ``g-r12`` ran the tree stage
(``make do-cts``, one thread) on ``g-n``'s ``3_place.odb`` with
``-dont_use_dummy_load`` taken out of ``CTS_ARGS``. The tree builder added
916 dummy loads, the balancing 131 buffers (``g-n``: 287) and the hold
repair 2,103 buffers (``g-n``: 2,112), about 750 cells more in all. Both
tree databases were then routed globally by the same scratch script (one
thread, the flow's layer adjustments, no timing data and no repair) and
read by ``scripts/check_clocks.tcl`` on those routes:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk insertion and skew at SS
     - clk insertion and skew at FF
   * - ``g-n``, no dummy loads (head)
     - 341.1 ps, 51.7 ps
     - 237.0 ps, 37.6 ps
   * - ``g-r12``, with dummy loads
     - 346.4 ps, 65.9 ps
     - 242.0 ps, 49.4 ps

On this placement, leaving the loads out cost no skew: the balancing
chains even out what the loads evened out before.

Sign-off of release 1.2 (``signoff-n``)
---------------------------------------

``signoff-n`` is the sign-off step of ``make signoff THREADS=14`` with
``TRS_SIGNOFF_ARGS=--record`` at ``4d42de9``, in the checkout of the
repository with ``build/`` on ``route-n``'s folder: the flow was up to
date, and the timing ECO, views, own checks, sign-off and breakdown ran.
It passed 28 checks, among them lock, equivalence, slack, clocks, drc,
lvs, ir, power, mutants and goals, and failed ``rebuilt`` alone, since
``handoff/`` then held no 1.2 views. Its figures are in
``runs/signoff.csv``:

::

    figures: bench_walk_cycles=4092 bench_access_cycles=6 synth_cells=51493 die_area_um2=30101
      core_area_um2=29335 cell_area_um2=8689.8 wire_length_um=6.5486e+05 power_mw=77.401
      period_ns=1.25 setup_slack_ns=0.046418 hold_slack_ns=0.004575 timed_endpoints=47279
      exceptions=15 excepted_endpoints=766 max_delays_ns=11.25
    note: placed_cells = 56415, with no bound

Static IR drop was 0.79% on VDD and 0.60% on VSS, clock skew 34.9 ps and
port skew 15.6 ps at SS, and the clock slew at TT 31.0 ps (limit 60). The
own checks of the same run passed: the views against 1.0's, both
four-state checks, the scan simulation, the clock check (308.6 ps and
49.9 ps at SS, 212.6 ps and 36.7 ps at FF on the extracted wires), the
floorplan and scan check and the models check. ``make breakdown --goals``
gave 2,503 hold buffers (listed) and 10.078 mW of standard-cell power
(met); the before-and-after table is in run record Cells, area and power
of route-h.

The views were then copied to ``handoff/`` (``trs.lef``,
``trs_pins.txt``, ``trs_slow.lib``, ``trs_fast.lib``), the four
``rebuilt`` rows left ``signoff/pending``, and ``signoff run --only
lock,design,rebuilt`` passed on them. The comparison with 1.0's views in
that run:

::

    pin order: 1643 pins, equal
    LEF size: 219.456 by 137.16 um, equal
    LEF pins: 1645 pins, names, order, directions, uses and shapes equal
    COMPARE PASS

Full sign-off with the views (``signoff-n2``) and CI (``ci-n``)
---------------------------------------------------------------

``signoff-n2`` is ``signoff run signoff/trs.toml -j 7`` at ``c67f2a4``,
with the views in ``handoff/``, on the same build: SIGNOFF PASS, 30 checks
passed (frozen, antenna, levels and faults not applicable), and its
figures equal the record (``record``: 17 of 17 items):

::

    SIGNOFF PASS trs: 30 passed; not applicable: frozen, antenna, levels, faults

``ci-n`` ran ``bash .ci/run`` on a fresh clone of ``c67f2a4`` with an empty
``HOME`` (8 threads): 7 passed, 0 failed. The flow through global
placement took 618 s; the bench passed 16 of 16, coverage 599 of 599 lines
and 185 of 185 branches, mutants 26 of 30 and 18 of 20 in control, with
the survivors answered in verification, Mutants; the gate activity check,
the view comparison's bad inputs, the placed checks, the floorplan check
and ``--early`` passed.

Repaired RTL (``place-p``, ``g-p``)
-----------------------------------

Four RTL defects at the APB crossing and the scoreboard were mended at
``fd6e01a`` (the commit messages give each one's cause). The repairs touch
the request's arming and the read data's clock gate enable in
``trs_regs``, and the write-back copy's merge terms and the per-tag count
of enqueued tiles in ``trs_scoreboard``. Each has a directed case in the
extra bench ``tests/bench/trs_defects_tb.sv``, which fails on ``923a8d4``'s
RTL and passes on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - ``923a8d4``
     - repaired RTL
   * - ``apb_write_across_reset``
     - 78 of 138 cases fail
     - 0 of 138
   * - ``apb_read_across_reset``
     - 63 of 63 fail
     - 0 of 63
   * - ``repeat_counted_once``
     - 1 of 90 rounds fails (11 counted for 7 repeats)
     - 0 of 90
   * - ``index_after_start``
     - all three indices of the oversize scene, 1 of 29 offsets
     - none

The locked bench passed 16 of 16 on the repaired RTL, and coverage and
mutants passed with the extra bench (26 of 30, 18 of 20 in control, the
same survivors as ``ci-n``). The read data's gate now opens through the
256-cycle sweep after each reset, so the gate activity baseline was
recorded again (256 of 8,896 cycles on the workload run).

Synthesis gave 51,642 cells (``route-n``: 51,493). ``place-p``, the flow
from synthesis at 14 threads, failed in global placement. After the
routability iterations ended without reaching their target, the second
timing-driven repair added 153 um2 and raised the target density to
0.622, and the overflow then stalled at about 0.32 while the density
penalty grew until the step size failed:

::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1014] Final placement area: 9265.58 (+10.77%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The movable area after inflation and repair no longer fitted the target
with room to converge. Three global placements from ``place-p``'s
``3_2_place_iop.odb``, at four threads each, all converged:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Routability iterations
     - Inflation
     - Final overflow
     - HPWL (um)
   * - ``p-d62``
     - ``PLACE_DENSITY`` 0.62
     - 9
     - +3.8%
     - 0.099
     - 493,436
   * - ``p-d64``
     - ``PLACE_DENSITY`` 0.64
     - 6
     - +1.8%
     - 0.100
     - 479,253
   * - ``p-nort``
     - 0.60, ``GPL_ROUTABILITY_DRIVEN`` 0
     - none
     - none
     - 0.099
     - 484,262

0.62 is the smallest step from the density that ``route-n`` routed clean,
and the flow took it. The flow at 14 threads then repeated ``p-d62``'s
global placement exactly (HPWL 493,436 um), so the placer's result does
not follow its thread count here.

``g-p`` is that flow at global route (``5e3b9e6``, ``make finish
THREADS=14``): no overflow (29.4% usage), setup +100.4 ps after the
repair to a 100 ps margin, hold +14.8 ps, 2,055 hold buffers after the
tree and 437 at global route, and 56,346 standard cells without taps
(``route-n``'s ``g-n``: 56,411) with 9.7% SLVT. ``make check-tree`` passed
on the global routes: clk insertion 337.7 ps and skew 55.0 ps at SS,
239.9 ps and 45.6 ps at FF.

route-p and its timing ECO
--------------------------

``route-p`` is ``g-p`` routed by the same ``make finish THREADS=14``. The
detailed route took 3,292 s (55 min, 28.7 GB at its peak) and ended with
no violation and 643,163 um of wire. The flow took 5,014 s from synthesis
to GDS. Its own final report read +46.3 ps of setup and -2.7 ps of hold.

The sign-off's timing on the flow's database (``signoff run --only
slack``) met setup at SS by 46.3 ps but missed hold at FF on one scan input
by 0.5 ps, and release 1.2's 4 ps goal on two more:

::

    fail hold/func/FF: -0.000475 ns (at least 0), scan_in[16] to u_scoreboard.g_tag[0].stored_failed[22]$_DFF_P_/SI

The five worst hold endpoints, all ``SI`` pins, were at -0.5, 1.7, 3.6,
4.2 and 4.5 ps, and the next at 10.3 ps. The timing ECO
(``eco/timing-route-p.tcl``, ``make timing-eco``, variant ``eco``) first
put an HB1xp67 before each of the five. Three landed within 1.5 um of
their flops, but for queue 0's ``tail[5]`` and port 1's ``back_data[50]``
the stage found no free site within its 20 um of rows nearer than 151 and
106 um. Hold then passed (+4.95 ps), but ``electrical`` failed on those
two long wires (0.54 ns of slew against 0.32 at SS, 27.5 fF against 23.0)
and on four pins of two nets that the flow had left just over the slew
limit:

::

    fail slew/func/SS: 11 pins over; worst g_core[0].u_queue.tail[5]$_SDFF_PP0_/SI 0.5395 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst eco_hold_delay_2/Y 27.49 fF (at most 23.04)

The second form of the ECO, the one in the tree, keeps the three close
delay cells, leaves port 1's endpoint at 4.5 ps, and swaps queue 0's own
scan input buffer (``scan_in_buffer_22``, at the flop) to the SRAM flavour
of ``BUFx2`` in place, which needs no new wire. A ``BUFx4f`` beside each of
the two weak drivers takes the far load of its net: ``place9117`` on
``net9118`` (a ``BUFx5`` with 27 loads, 0.339 ns at ``place9117/A``) and
``_79552_`` on ``_40441_`` (an ``AO21x1`` 70 um east of its load,
0.328 ns), with 378 and 82 ps of setup slack. The stage placed the five
cells within 1.5 um of their anchors and routed ten nets again. Slack and
electrical then passed:

::

    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 118 s
    figures: period_ns=1.25 setup_slack_ns=0.046616 hold_slack_ns=0.004479

Sign-off of the repaired layout (``signoff-p``, ``signoff-p2``)
---------------------------------------------------------------

``signoff-p`` is ``make signoff THREADS=14`` with
``TRS_SIGNOFF_ARGS=--record`` on ``route-p``'s build, with the tree of
``426caf2`` (the flow up to date; the timing ECO ran again, since a comment
in its script had changed, and gave the same edits). It passed 28 checks
and failed ``rebuilt`` alone, since ``handoff/`` still held ``route-n``'s
views. Its figures are in ``runs/signoff.csv``:

::

    figures: bench_walk_cycles=4092 bench_access_cycles=6 synth_cells=51622 die_area_um2=30101
      core_area_um2=29335 cell_area_um2=8658.9 wire_length_um=6.4325e+05 power_mw=77.257
      period_ns=1.25 setup_slack_ns=0.046616 hold_slack_ns=0.004479 timed_endpoints=47279
      exceptions=15 excepted_endpoints=766 max_delays_ns=11.25

Static IR drop was 0.69% on VDD and 0.60% on VSS, clock skew 39.8 ps and
port skew 18.9 ps at SS, and the clock slew at TT 26.8 ps (limit 60). The
own checks of the same run passed: the views against 1.0's (1,643 pins in
order, the LEF's size and 1,645 pins equal), both four-state checks, the
scan simulation (10,404 flops), the clock check (310.7 ps and 52.8 ps at
SS, 220.6 ps and 45.3 ps at FF on the extracted wires), the floorplan and
scan check (56,351 standard cells: 48,853 LVT, 5,455 SLVT or 9.7%, 2,043 of
the SRAM flavour) and the models check at both corners. ``make breakdown
--goals`` gave 2,495 hold buffers (listed) and 9.934 mW of standard-cell
power (met).

Against ``route-n`` with its ECO (``signoff-n``), the repaired layout has
64 cells and 31 um2 less, 0.14 mW less power, setup 0.2 ps better and hold
0.1 ps worse.

The views were then copied to ``handoff/`` (``trs.lef``,
``trs_slow.lib``, ``trs_fast.lib``; ``trs_pins.txt`` was unchanged), and
``signoff-p2``, ``signoff run signoff/trs.toml -j 14`` at ``426caf2`` on the
same build, gave SIGNOFF PASS with 30 checks passed (frozen, antenna,
levels and faults not applicable), and its figures equal the record
(``record``: 17 of 17 items):

::

    SIGNOFF PASS trs: 30 passed; not applicable: frozen, antenna, levels, faults

``ci-p`` ran ``bash .ci/run`` on a fresh clone of ``5bf7c7c``, with the
repaired RTL, the extra bench and the placement density of 0.62, with an
empty ``HOME`` (8 threads): 7 passed, 0 failed. Its global placement took
571 s, and mutants drew 26 of 30 and 18 of 20 in control.

``ci-q`` ran ``bash .ci/run`` the same way on a fresh clone of ``3609c5e``,
with this release's records and documents: 7 passed, 0 failed in 630 s
(global placement 300 s), with the same mutant draws and the same six
survivors as ``ci-p``.

``ci-r`` ran it on a fresh clone of ``6a54a79``, with the second extra
bench and the repaired faults: 7 passed, 0 failed in 836 s (global
placement 399 s, beside ``release-p2``'s flow), with the same mutant draws
and six survivors.

Release runs (``release-p1``, ``release-p2``)
---------------------------------------------

``release-p1`` was the release run of ``3609c5e``: a fresh clone with
``build/`` empty and ``TRS_SIGNOFF_ARGS=--release make signoff
THREADS=14``. The flow repeated ``route-p`` (global route +100.43 ps and
56,346 cells, as ``g-p``) in 5,930 s, and the timing ECO, views and own
checks passed. The sign-off's figures equalled the record (``record``, 17
of 17: setup +46.6 ps, hold +4.48 ps, 77.257 mW, 8,658.9 um2), but two
steps failed:

::

    FAIL  faults       2 of 5 items passed, 454 s
            fail open_reset_synchronizer: the command exited with 0 and did not print 'scene_ready is unknown'
            fail swapped_scan_inputs: the command exited with 0 and did not print 'scan_trace: chain 3 starts at scan_in[4]'
            fail weak_clock_root: the command exited with 0 and did not print 'clk insertion delay is'
    SIGNOFF FAIL trs (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

Three of the planted faults wrote into the routed files of the variant
``base``, while ``make scan-sim``, ``make xcheck`` and ``make
check-clocks`` read the variant ``eco`` once the release has timing edits,
so the checks ran on clean files and passed. The fault scripts now take the
variant from ``make print-variant``, and the faults' ``needs`` name the
``eco`` files (``6a54a79``). Planted by hand into ``release-p1``'s build,
each fault was caught again (``scan_trace: chain 3 starts at scan_in[4]``,
``scene_ready is unknown`` and ``FAIL clk insertion delay is 363.8 ps,
above 350 ps``), and the build's files were restored. The breakdown step
failed as well, because the default run name ``this build`` reached
``scripts/breakdown.py`` as two arguments. It is now quoted, and ``make
breakdown`` with the quoted name passed on the same build (hold buffers
2,495, listed; standard-cell power 9.934 mW).

``release-p2`` is the release run of ``6a54a79``, made the same way from a
fresh clone. The flow took 5,737 s and repeated ``route-p`` again (global
route +100.43 ps), the timing ECO took 543 s, and all 13 steps of ``make
signoff`` passed: the views (equal to 1.0's outline, pins and pin order),
the four-state checks on both netlists, scan, the clock checks at SS and
FF, the layout and model checks, the sign-off and the breakdown's goals
(hold buffers 2,495, listed; standard-cell power 9.934 mW). The sign-off
planted all five faults and saw each caught, and its figures equal the
record:

::

    PASS  faults       5 of 5 items passed, 477 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8658.9 wire_length_um=6.4325e+05 power_mw=77.257 period_ns=1.25 setup_slack_ns=0.046616 hold_slack_ns=0.004479 ...
    SIGNOFF PASS trs: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.2 is therefore ``6a54a79``.

What is open
------------

* The goals of at most 56,000 placed cells and 2,000 hold buffers are
  missed (56,351 and 2,495) and stand in ``signoff/pending`` with their
  causes. ``grt-l``'s change met the cell goal at global route but cost
  hold margin, and its wider flop spread at FF was not traced.
* The tree is balanced on a placement estimate that a detour of one trunk
  net at global route can overturn (``route-m``); no flow change answers
  that yet beyond ``make check-tree`` before routing.
* The placement density rose from 0.60 to 0.62 on one failed run and three
  converged ones; how close 0.62 is to the next divergence was not
  measured.
* The ECO stage looks for free sites only within 20 um of rows around a
  cell's anchor, and can place it far along the row.
