First routes
============

Two runs took the block past the clock tree. ``route-a`` used the RTL of
``4dfcd84`` (before the port refill fix) and the first clock-tree hooks, in
which the macros hung on the nearest leaf. ``route-b`` is ``make finish`` on
``a9449af`` (RTL freeze) with the tree of ``runs/clock-tree.rst``.

Hold repair after the tree
--------------------------

With the HB delay cells barred, as the platform's list of unused cells has
them, repair after the tree stopped:

::

    [INFO RSZ-0046] Found 8359 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12021 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were the queue macros' write data, 107 ps short at the
fast corner, and 1,058 of the misses were scan shift paths. We freed the HB
cells for that repair, allowed buffers up to 40% of the instances and cut
the hold margin from 15 to 10 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints after the tree
     - Hold buffers
     - Area added
     - Setup after repair
   * - ``route-a``, first try
     - 8,359
     - 12,021, stopped
     - 6.1%
     - +3.7 ps
   * - ``route-a``
     - 5,058
     - 6,959
     - 4.9%
     - +3.7 ps
   * - ``route-b``
     - 4,846
     - 7,040
     - 4.9%
     - +5.2 ps

Global route
------------

With the platform's 25% reserve on every layer, ``route-a`` ended its 30
congestion passes with 13 edges over, on M4 and M6 at the south end of the
west strip, and the incremental route after repair stopped there:

::

    M4              643875        188902           29.34%             1 /  0 /  3
    M6              490401        140471           28.64%             1 /  0 / 10
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
    [ERROR GRT-0116] Global routing finished with congestion.

At 12% on M4 to M7, ``route-a`` routed with no overflow. ``route-b`` still
overflowed after 60 passes at 12%, in the west strip between the scoreboard
macros and the strip's east edge (x 40 to 50 um, y 50 to 70 um) and along
the backs of queue macros 0 and 8. At 5% on M4 to M7 it routed with no
overflow after a few passes. The strip holds the walker, the scoreboard's 32
open-word slots, the completion merge and APB in 50 um, and is the densest
part of the block.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserve on M4 to M7
     - Overflow
     - Usage
   * - ``route-a``
     - 25%
     - 13
     - 31.2%
   * - ``route-a``
     - 12%
     - 0
     - not kept
   * - ``route-b``
     - 12%
     - over after 60 passes, stopped
     - not kept
   * - ``route-b``
     - 5%
     - 0
     - 26.4%

``route-a``'s detailed route was stopped in its first pass (18,226
violations at 80% of it, 22 GB) to leave the memory to ``route-b``.

Detailed route of route-b
-------------------------

The first detailed route of ``route-b`` was stopped at the end of a session
in its seventh pass. It was run again from ``5_1_grt.odb`` with the same
settings and 8 threads, and repeated the first run's counts exactly. It
took 3 h 21 min and 26.1 GB at its peak, most of it in the first three
passes and in the last passes on a few tiles:

::

    pass     0     1     2    3    4   5   6   7   8   9  10  11  12 .. 20  21
    viol 29876  8574  7617  899  152  84  57  29  18  16  12  12   1 ..  1   0

The last violations were metal spacing between signal or clock wires and
the supply vias near mid-height, where the M2 rails meet the M5 straps
(``5_route_drc.rpt-10.rpt``), among them the clock root's wider-spaced M4
wire. The flow now bounds the router to 30 passes
(``DETAILED_ROUTE_END_ITERATION``).

Routed ECO
----------

The first ECO stage (``flow/eco.tcl`` at ``dd3f320``) repaired ``route-b``
on extracted wires, but its detailed route counted 1.9 million violations
at 70% of its first pass and was stopped (``build/final2/eco_try1.log``).
A scratch trial (``build/ecox``) then gave the detailed router only the
changed nets' guides. It kept the other nets' wires, but ended its first
pass at 1,233 violations after 27 minutes. We traced both to three habits
of the tools, first on the platform's ``gcd`` example, where a try takes a
minute, and then on ``route-b``.

The extractor rewrites every routed wire of its session into ordered paths
and drops the router's patches. On ``gcd``'s routed database a detailed
route with no edit counted 4 violations in its first pass, and 5,699 once
the database had been extracted in the same session, after which it stopped
with ``DRT-0206`` (checkConnectivity). The first ECO extracted the wires in
the session in which it then routed, and that is where its 1.9 million
violations came from.

In a new session the global router holds no routes, so ``global_route
-start_incremental`` routes every net afresh and ``-end_incremental`` writes
new guides for every net. On ``gcd`` the guides of 99 of 443 nets changed
with no edit in between. ``route-b``'s routed database still holds the
global route's guides for every net (674,062 guides on 63,714 nets), so
nothing needs to be rebuilt from the wires.

The detailed router's first pass routes only the nets that have no wires,
whatever guides the other nets have, and a routed net is not taken for
dirty because it has no guides. The later passes rip up any net in a
violation and route it again within its guides, and a net without guides
then wanders. On ``gcd``, with one buffer on a 45-pin net, the router was
clean after four passes and routed 7 unchanged nets again when every net
kept its guides. With only the changed nets' guides, as in the scratch
trial, it routed 305 of 441 nets again and still had 67 violations after 64
passes. The first pass also walks the whole die however few nets it routes.
On ``route-b`` it took 2 h 36 min to 2 h 47 min of processor time whether
it routed every net (the flow's own route), 2 nets (the scratch trial) or
1,026 (below).

The stage is back in the flow as the fill stage's ``PRE_FILLCELL_TCL``,
when ``TRS_ECO=1`` is given, with these changes:

* Extraction and the timing figures run in a separate ``openroad`` session
  (``flow/eco_extract.tcl``), on ``5_2_route.odb`` before the ECO and on
  ``5_3_eco.odb`` after it. The ECO session only reads the SPEF, once for
  each corner.
* Every net's guides are saved before the incremental global route, and the
  nets that keep their wires get their own guides back before the detailed
  route.
* The resizer estimates the nets that it changes from placement. With the
  global router as the source, ``repair_design`` stopped at once on a net
  that already had wires:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place6693/Y' and net 'net6692' at grid (127965, 69255): found route to
    1 pins, expected 8

We ran the stage (``eco-b``) on a copy of ``route-b``'s ``5_2_route.odb``
in ``build/h_eco/routeb``, with ``make do-5_3_fillcell`` on 4 threads:

::

    ECO figures 5_2_route.odb: setup SS -91.9 ps (TNS -1206.9), hold FF -3.9 ps (TNS -27.8), slew 283 pins, capacitance 0 pins
    [INFO RSZ-0038] Inserted 36 buffers in 18 nets.
    [INFO RSZ-0032] Inserted 263 hold buffers.
    [INFO RSZ-0051] Resized 19 instances: 12 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0049] Cloned 2 instances.
    ECO: 501 cells added, 15 resized, 0 removed, 1026 nets to route again
    [INFO DRT-0199]   Number of violations = 4075.
    [INFO DRT-0267] cpu time = 02:35:42, elapsed time = 00:40:22, memory = 25331.04 (MB), peak = 26469.78 (MB)

The run was stopped at 70% of the router's second pass, at 2,628
violations, to leave the memory to ``route-e``'s detailed route, so the
figures after routing are missing. A second run of the stage up to its detailed route made the
same repairs and listed the new cells. The hold repair's message counts 263
insertions, but 463 new hold cells stood in the database, 460 of them HB4
delay cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-b`` as routed
     - ``eco-b``
   * - setup WNS at SS, flow's extraction (TNS)
     - -91.9 ps (-1,206.9 ps)
     - +7.2 ps on the resizer's estimate, not extracted
   * - hold WNS at FF, flow's extraction (TNS)
     - -3.9 ps (-27.8 ps)
     - +10.0 ps on the resizer's estimate, not extracted
   * - pins over the slew limit, capacitance limit
     - 283, 0
     - 18 nets repaired, none left on the estimate
   * - cells added, resized, removed
     -
     - 501 (36 buffers for slew, 463 cells for hold and 2 clones for
       setup), 15, 0
   * - nets routed again
     -
     - 1,026
   * - detailed routing, violations by pass
     - 29,876, 8,574, 7,617 and 0 after 21 passes
     - 4,075, then 2,628 at 70% of the second pass
   * - time and peak memory
     - 3 h 21 min on 8 threads, 26.1 GB
     - 5 min to the detailed route, 40 min for its first pass, stopped after
       80 min, 26.5 GB

Sign-off's own figures for ``route-b`` are -91.9 ps for setup and -5.9 ps for
hold. The whole stage, with the wire and guide bookkeeping and the timing
after it, ran to the end on ``gcd``, where one buffer stood in for the
repairs. It routed 2 nets again, its passes counted 51, 8, 5 and 0
violations, and its repair passes routed 7 unchanged nets again. With
a missing extraction script the stage stops with ``child process exited
abnormally`` and writes no database. The ``DRT-1231`` stop that other
blocks have met (a pin with no access point on an untouched net) was not
seen in ``eco-b``'s first two passes. Still open are the routed and
extracted figures after the ECO, the number of passes it needs, whether
``route-b`` then passes sign-off's ``slack`` and ``electrical``, and a
``make signoff`` from a clean checkout with the stage in place.

route-c to global route
-----------------------

``route-c`` is the flow of ``727e08b`` on the RTL of ``51f7a93`` (the
walker's position registers cleared in reset, on a branch), run to global
route on 4 threads. The tree stage repaired ``test_mode`` with its case
analysis lifted, which put 21 buffers on the net, and everything else
followed ``route-b`` closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-b``
     - ``route-c``
   * - standard cells placed, with taps
     - 58,062
     - 57,923
   * - hold buffers after the tree, at global route
     - 7,040, 518
     - 6,897, 443
   * - global route usage, overflow
     - 26.40%, 0
     - 26.06%, 0
   * - setup WNS after global-route repair (flow's estimate, SS)
     - -2.8 ps
     - +11.7 ps
   * - pins over the slew limit (flow's report)
     - 207, the 199 clock-gate test enables on ``test_mode`` among them
     - none

Its synthesized and globally routed netlists pass ``scripts/xcheck.sh``
(``XCHECK PASS``), and the globally routed one passes
``scripts/scan_sim.sh`` (``SCAN PASS``, 10,403 flops captured). Its
detailed routing has not been run.

route-e's detailed route
------------------------

``route-e`` (the RTL of ``7a73130``, the flow of ``c12d06f``) was built
twice to global route, the second time from a new checkout of ``241cefb``
with ``build/`` empty, by ``make grt`` on 8 threads and then ``make signoff
THREADS=12 TRS_SIGNOFF_ARGS=--record``, which went on from the global route.
Both global routes gave the same figures: 67,348 standard cells, 0
overflow at 5% on M4 to M7, setup WNS +102.4 ps at SS with the 100 ps
margin, hold +15.0 ps at FF. The first build's detailed route was cut off
in its third pass when its machine stopped. The second ran seven passes on
12 threads (``build/signoff_logs/flow.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 34,266
     - 33.7 min
   * - 1
     - 10,043
     - 48.5 min
   * - 2
     - 9,440
     - 40.6 min
   * - 3
     - 1,609
     - 28.1 min
   * - 4
     - 775
     - 16.0 min
   * - 5
     - 585
     - 11.2 min
   * - 6
     - 412
     - 12.2 min

Peak memory was 28.2 GB. After 3 h 11 min and with 412 violations left, the
run was stopped: at about 12 minutes a pass and a quarter fewer
violations each pass, it would have needed well over another hour before
fill, the final stage, the views and the whole sign-off run, which did not
fit in the session. ``route-b`` had come down faster at the same reserve
(899, 152 and 84 after passes 3 to 5). So there is no routed database of
``route-e``, and no sign-off run of it. Its global route, tree and
hold-buffer figures stand in ``floorplan.rst``, ``clock-tree.rst`` and
``hold.rst``.

A third pass of 9,440 against 10,043 in the second, and passes of over 40
minutes, point at the same thing as the global route: at 5% the router has
too few spare tracks on M4 to M7. ``grt-stray`` (``floorplan.rst``) takes
the one wide clock leaf that crossed the middle band off it and has no
overflow at 12%, the reserve at which ``route-a`` routed clean.

route-f
-------

``route-f`` is the RTL of ``7a73130`` with the flow of ``d097367``:
``route-e``'s flow with the stray clock sinks moved to their nearest leaf
(``b55b93b``), M4 to M7 back at a 12% reserve, hold repaired by class with
8 ps for the scan shift paths (``45daca5``), and each ``scan_out`` buffer
at its pin (``d097367``). It was started from a clean checkout of
``67fbe87`` with ``build/`` empty: ``make place`` on 8 threads, so that the
placement repeats ``route-e``'s, then the tree and global route on 12
threads as in ``grt-hold8``, then ``make signoff THREADS=14
TRS_SIGNOFF_ARGS=--record``, which went on from the global route.
``d097367`` was committed during synthesis, before the stage that reads
its file; later commits change only ``runs/`` and ``doc/``.

Its placement repeated ``route-e``'s flop by flop (57,883 placed cells
against 57,882, the one more from the long ``scan_out`` wires). At global
route (``logs/asap7/trs/base/5_1_grt.json``, ``5_1_grt.log``): 63,896
standard cells, 0 overflow at 12% on M4 to M7 (28.6% usage), setup WNS
+103.2 ps at SS with the 100 ps margin, hold +10.1 ps at FF with every SI
pin timed, 3,329 hold buffers (``hold.rst``). ``make check-tree`` on its
``5_1_grt.odb`` (one thread): insertion 291.5 ps and skew 34.0 ps at SS,
184.1 ps and 22.0 ps at FF, both passing.

The detailed route on 14 threads ran to the flow's bound of 30 passes in
4 h 34 min (``logs/asap7/trs/base/5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 32,068
     - 38.5 min
   * - 1
     - 8,316
     - 55.1 min
   * - 2
     - 7,584
     - 44.3 min
   * - 3
     - 865
     - 27.5 min
   * - 4
     - 173
     - 9.8 min
   * - 5
     - 85
     - 5.0 min
   * - 6
     - 70
     - 28.5 min
   * - 7
     - 68
     - 13.8 min
   * - 8
     - 68
     - 11.7 min
   * - 9
     - 8
     - 30.5 min
   * - 10 to 30 (18 passes; the router skipped 22, 28 and 29)
     - 7, then 6 from the 12th
     - 8.7 min in all

Peak memory was 31.4 GB. The first three passes took 2 h 18 min, as in
``route-e``. The count then fell faster than in ``route-e`` (865 after the
fourth pass against 1,609), held near 70 for three passes of 12 to 28
minutes, in which about two of the 14 threads were busy on the worst tiles,
and fell to 8 in the first pass on stubborn tiles. The last 18 passes took
under 9 minutes together and left 6 violations, all ``Rect Only`` at two
spots (``5_route_drc.rpt``): ``pclk`` beside its pin on M6 at the west
edge (0.26, 70.78), and the root below tag 2's ``capture_clk`` gate on M4
at (19.25, 25.10), both wide clock wires.

``make signoff`` then went on with fill, the final stage, the views and the
whole sign-off run, ``signoff-f-full`` (``signoff.rst``). The whole flow
step took 4 h 48 min (17,251 s). The flow's final report
(``6_report.json``) read setup +54.3 ps, hold -17.7 ps and 11 slew
violations on the extracted wires, and the sign-off found the same classes.

The router's report after its sixth pass (``5_route_drc.rpt-5.rpt``, 85
violations) shows where they stick. 50 of the 85 lie in one 20 um square,
x 40 to 60 um and y 60 to 80 um, in the scoreboard's slot logic: 16 metal
spacing, 14 shorts, 15 end-of-line, 2 cut shorts and 3 ``Rect Only``,
among signal nets and the wide roots of two slot gates
(``clknet_0_u_scoreboard.g_slot[20].mask_clk`` and ``[21]``, named in 14
of them), with the supply straps in 5. Across the die, 24 of the 85 are
``Rect Only`` at eight spots, one on each of eight wide clock wires: the
roots below the gates of slots 8 and 20, of tag 2's ``capture_clk``, of
the walker's ``scene_clk`` and of core 9's ``back_clk``,
``clknet_4_0_0_clk_regs``, ``clknet_leaf_17_clk`` (all on M4) and ``pclk``
by its pin (M6). Every routing layer of the kit carries ``RECTONLY``, and
a 0.12 um wire that meets a via or a narrower wire can leave a shape that
is not a rectangle. The wide clock wires, which brought the tree's
insertion delay down (``clock-tree.rst``), are in over half of those 85,
and they are all of the last 6. The slot logic's square cost the three
slow passes and cleared in the end. Taking the wide rule off ``pclk``'s
port net, and off M4 or off the gated roots, is the next change to judge;
it has not been tried. On the routed database the two nets could instead
be routed again at the default rule by the routed ECO stage.

Routed ECO on route-f
---------------------

``route-f`` as routed (``signoff-f-full``) missed hold at FF by 19.1 ps on
128 endpoints, and earlier records here and in ``signoff.rst`` called them
all scan shift links. A scratch timing run on ``route-f``'s
``6_final.odb`` with sign-off's FF parasitics, sign-off's libraries and
``constraints/func.sdc`` lists the 128 as 54 SI pins, 44 D pins (the
walker's ``enq_data`` among them) and 30 address and enable inputs of the
queue macros; the same run in ``shift.sdc`` gives the same list. At TT
each of the 22 misses is smaller than at FF; at SS one of the 4 is larger
(``scan_in[17]`` to ``u_scoreboard.g_tag[0].stored_mask[24]``, -11.6 ps
against -10.7 ps at FF). Sign-off's SPEF at each corner is the flow's own
extraction (``6_final.spef``) line for line, but for the date: both run
OpenRCX with the platform's rules. The routed ECO therefore sees what
sign-off sees at SS and FF, and its hold margin was set to 5 ps for every
path (``flow/eco.tcl``), against the 15 and 8 ps that cover the
global-route estimate's loss before detailed routing.

Two further changes went into the stage: the nets that the detailed
router's report (``5_route_drc.rpt``) names are routed again, at the
default rule, which takes ``route-f``'s two wide clock nets with ``Rect
Only`` shapes off the wide rule; and a stop of the router with
``DRT-1231`` (a pin without an access point) destroys that pin's net's
wires and starts the route again, at most twice.

``eco-f`` is ``make finish TRS_ECO=1 THREADS=14`` on ``route-f``'s
``5_2_route.odb``, run twice. Both runs made the same repairs:

::

    ECO figures 5_2_route.odb: setup SS 54.3 ps (TNS 0.0), hold FF -19.1 ps (TNS -701.1), slew 11 pins, capacitance 0 pins
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 223 endpoints with hold violations.
        final |       1 |      75 |            0 |    +0.1% |   5.090 |   0.000 | g_core[8].u_port.back_data[21]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 75 hold buffers.
    [INFO RSZ-0098] No setup violations found
    ECO: 2 nets in the router's violations, 2 of them taken to the default rule
    ECO: 204 cells added, 1 resized, 0 removed, 402 nets to route again

The stage's own timing before the repairs equals ``signoff-f-full``'s
(setup +54.3 ps, hold -19.1 ps, 11 slew pins). The hold repair ended at
+5.1 ps on its estimate with 202 new cells (the 204 added less
``repair_design``'s 2 buffers; the resizer counts 75 insertions), the
legalizer moved only the new and resized cells (205, at most 10.8 um), and
402 nets lost their wires, against ``eco-b``'s 1,026.

The first run stopped at the end of the router's first pass, 49 minutes
into the stage, with ``DRT-1231`` on
``u_complete.g_port[13].stored_first[1]``'s scan enable pin, a flop that
the ECO had not touched, on ``scan_enable_group_84`` (34 pins). Pin access
had found access points for every pin (``#stdCellPinNoAp = 0``). The
second run, with the retry and with one free site beside each new cell,
stopped at the same pin, and its second try, with that net's wires
destroyed, went on:

.. list-table::
   :header-rows: 1

   * - Try of the second run
     - Router's pass
     - Violations
     - Time on 14 threads
   * - first
     - 0
     - 1,440 at 90%, then ``DRT-1231`` on
       ``u_complete.g_port[13].stored_first[1]`` SE
     - 39 min to 90%
   * - second (``scan_enable_group_84`` without wires)
     - 0
     - 3,158
     - 42.1 min
   * -
     - 1
     - 2,425
     - 41.4 min
   * -
     - 2
     - 2,425 at 20%, then ``DRT-1231`` on
       ``u_steal.g_single[7].g_used.best_occupancy[4]`` SI (net ``_02063_``)
     - 4.2 min to 20%
   * - third (``_02063_`` without wires as well)
     - 0
     - 4,155
     - 41.8 min
   * -
     - 1
     - 3,405
     - 34.7 min
   * -
     - 2
     - 3,394 at 30%, then ``DRT-1231`` on ``u_xbar.g_port[1].word[63]`` D
     - 3.2 min to 30%

The third try stopped in its third pass on a third untouched pin, and
with no retry left the stage ended with an error after 3 h 58 min, so
there is no routed database after the ECO and no sign-off run on it. ``route-f``'s own database and
``signoff-f-full`` stand.

What the two runs show:

* The repairs are small and right on the extracted wires: the stage's
  figures before the ECO equal sign-off's, and 204 cells bring hold to
  +5.1 ps at the stage's corners without a setup miss.
* The detailed route of an ECO is the cost. Every pass of the router
  walked the whole die, at about 40 minutes on 14 threads, however few of
  its nets had changed, and the count fell only from 3,158 to 2,425 in a
  pass; the third try's first pass, with one more net without wires,
  ended at 4,155, and its second at 3,405. On the platform's ``gcd`` (a scratch script with the stage's
  steps, not committed, one thread) 11 hold cells left 10 violations
  after the first pass and 0 after the fourth; on this block each new
  cell left about 15, for reasons not yet found.
* Destroying also the wires of every unchanged net that crosses a new cell
  on M1 or M2, so that the router would route them around it, made that
  first pass worse on ``gcd`` (58 violations against 10, 17 more nets), so
  it was not put into the stage.
* ``DRT-1231`` struck three times, on pins of three flops that the ECO had
  not touched (SE, SI and D),
  with pin access reporting no pin without an access point
  (``#stdCellPinNoAp = 0``) and with the new cells a site apart from
  their neighbours. ``pin_access`` alone on ``route-f``'s
  ``5_2_route.odb`` (a scratch run, two threads), once with its wires and
  once with every signal wire destroyed, gave both pins a preferred access
  point and left no signal pin without one. So the pins' geometry and the
  wires around them are not the cause; the stop comes from how the router
  treats a routed net that it rips up in an ECO, which has not been found.
  Each retry handles one such pin at the cost of starting the route
  again, and a new pin came up in each try.

The lasting fix is upstream of the ECO, so that the detailed route ends
with nothing left for it, and the cause of the worst hold misses is now
measured. Two scratch timing runs at FF in ``func.sdc`` timed the three
worst links, once on ``route-f``'s ``5_1_grt.odb`` with the global-route
estimate and once on its ``6_final.odb`` with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - Estimate
     - Extracted
   * - ``g_core[10].u_queue.head[2]`` to ``g_core[9]...write_word[51]`` SI
     - +10.2 ps
     - -19.1 ps
   * - ``u_walker.bin_address[22]`` to ``u_walker.enq_data[54]`` D
     - +17.6 ps
     - -17.2 ps
   * - ``g_core[0].u_port.in_flight[1]`` to ``u_xbar.g_port[3].word[7]`` SI
     - +10.2 ps
     - -15.6 ps

On the first, the data path is the same in both (39.2 and 38.5 ps from
the clock pin to SI), and the whole loss is in the capturing clock: it
reaches the flop at 168.9 ps on the estimate and at 225.6 ps extracted,
while the launching flop on the ``clk_regs`` tree moves from 152.0 to
180.2 ps. 37.8 ps of the difference lies in one stage, ``clkbuf_0_clk``,
the ``clk`` tree's first buffer: it sits at x 101.8 um, some 100 um east of
the root buffer ``clkbuf_root_clk`` at the west edge, on the wide-rule net
``clknet_root_clk``. Its input slew at FF is 29.3 ps on the estimate and
130.1 ps extracted, and its stage, wire and cell, takes 23.1 ps against
60.9 ps. The ``clk_regs`` tree leaves the same root net through
``delaybuf_41_clk``, 24 um from the root, whose stage grows only from
15.5 to 26.4 ps, so the two trees move some 27 ps apart at their first
stage, and every link from ``clk_regs`` to ``clk`` loses hold by about
that much. The routed root net runs 86 of its 127 um on M4 with 100
vias, and its extracted resistance sums to 4,113 ohm (``6_final.spef``),
where the tree was built on 8 ohm/um (``flow/clock_tree.tcl``), some
1,000 ohm for the 100 um to ``clkbuf_0_clk``. The root net wants a buffer
on its way east, or a layer and an estimate that match its extraction,
before the tree is balanced; a larger hold margin would only spread delay cells
over every such link. Besides, the two slow SI nets need ``repair_design``
before detailed routing, and the wide clock rule should come off
``pclk``'s port net and the M4 root. That
needs a full flow run, about 5 h 30 min to the routed database on this
machine. ``TRS_HOLD_MARGIN`` in ``flow/config.mk`` is no longer read by
the stage and goes with the next change to that file, which reruns the
whole flow.

route-g
-------

``route-g`` is the RTL of ``7a73130`` with the flow of ``d6dd9c2``, which
takes the causes of ``route-f``'s misses upstream (section above):

* Root repeaters (``flow/macro_clocks.tcl``): each load of the clock root
  net more than 30 um from the root buffer is reached through evenly
  spaced copies of the root buffer's cell, at most 25 um apart. On
  ``route-g`` that put 4 repeaters on the 100 um to ``clkbuf_0_clk``.
* Clock tree nets at the default width with double spacing on M4 to M7
  (``clock_spaced``), in place of 0.12 and 0.16 um wide wires. A scratch
  probe, ``scripts/wire_rc_probe.tcl`` on ``route-g``'s
  ``2_1_floorplan.odb``, drew 100 um wires and extracted them with the
  flow's rules: the wide wire extracts at the default width's resistance
  (the rules hold one width a layer), so the wide rule bought nothing at
  sign-off, while it gave ``route-f`` its only routing and DRC misses.

  ::

      layer  width      ohm/um   fF/um (ground only)
      M4     default     18.04  0.0671
      M4     wide        18.06  0.0671
      M5     default     19.00  0.0671
      M5     wide        19.02  0.0672
      M6     default     11.88  0.0953
      M6     wide        11.90  0.0954
      M7     default     12.51  0.0835
      M7     wide        12.53  0.0836

* Global-route reserve 45% on M2 and 35% on M3 (25% before), M4 to M7
  unchanged at 12% (``flow/global_route.tcl``), to take demand off the
  pin-access layers, where ``route-f``'s first three detailed-routing
  passes spent 2 h 18 min, while M7 was 3% used. Judged by a global route
  alone on ``route-g``'s ``4_cts.odb`` (scratch, one thread, no repair):

  .. list-table::
     :header-rows: 1

     * - Reserve M2 / M3
       - Extra passes to no overflow
       - M2 demand
       - M3 demand
       - M4 to M7 demand
       - Wire
     * - 25% / 25% (``route-f``'s)
       - 3
       - 235,555
       - 373,452
       - 556,285
       - 784,522 um
     * - 45% / 35%
       - 9
       - 184,427
       - 338,549
       - 668,004
       - 806,265 um
     * - 55% / 45%
       - over 11, stopped
       - not reached
       - not reached
       - not reached
       - not reached

* ``repair_design`` at global route with a 20% slew margin
  (``flow/pre_global_route.tcl``), for ``route-f``'s 11 slew misses.
* ``TRS_HOLD_MARGIN`` removed from ``flow/config.mk``.

A trial of the tree built and balanced on the kit's M5 wire values
(``set_wire_rc -clock -layer M5``, 19.3 ohm/um) was stopped after its
balancing, which read the latest sink at 447.9 ps on the placement
estimate against 412.2 ps on the flow's 8 ohm/um; since ``route-f``'s
tree, balanced on 8 ohm/um, met the insertion and skew targets after
extraction, the flow keeps that estimate, and the M5 tree was not routed.

``route-g`` was started from a clean checkout with ``build/`` empty:
``make place`` on 8 threads (57,883 placed cells, as ``route-f``), the
tree (``make cts``) and the global route on 12 threads, then ``make
signoff THREADS=14 TRS_SIGNOFF_ARGS=--record``, which went on from the
global route. The tree stage ran twice with the same result (``4_1_cts.odb``
sha1 ``0f51eda8``), the second after a comment change in
``flow/macro_clocks.tcl``.

At global route (``5_1_grt.json``, ``5_1_grt.log``): 65,210 standard
cells, no overflow (31.4% usage), setup +100.9 ps at SS with the 100 ps
margin, hold +13.7 ps, 60 buffers from the slew margin on 33 nets, 840
hold buffers in this stage (753 after the tree). ``make check-tree``:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - Result
   * - SS
     - 467.3 ps
     - 47.8 ps
     - FAIL (insertion over 350 ps)
   * - FF
     - 309.0 ps
     - 59.0 ps
     - pass

The insertion at SS on this estimate is not the tree's: the global-route
estimate charges the now narrow tree wires the platform's correlated
0.189 fF/um on M4, with coupling in it, where extraction reads a lone
wire at 0.067 fF/um and adds the coupling that the spacing keeps small.
``route-f``'s wide tree read 291.5 ps here and 334.0 ps extracted. The
routed figure decides (below): it was 436.4 ps.

The detailed route on 14 threads (``5_2_route.log``) ended clean after 6
passes in 2 h 44 min, peak 28.2 GB: 24,452, 4,422, 3,673, 102, 6 and 0
violations after passes 0 to 5 (``route-f``: 32,068 after its first pass,
6 left after 30). ``make signoff`` went on with fill, the final report,
the views, the whole sign-off run with ``--record`` and the own checks
(flow step 10,616 s). Sign-off (``signoff-g-full``, 1,172 s): SIGNOFF
FAIL, failed only on ``rebuilt`` (the committed hand-off views were
``route-f``'s; ``route-g``'s are now committed) and on the pending rows
``trs:slack``, ``trs:electrical``, ``trs:drc`` and ``trs:routing``, under
which nothing failed (removed). Setup +59.5 ps, hold +1.4 ps, no
electrical, DRC or routing violation, clocks and ir passing. Own checks:
xcheck on both netlists, scan simulation, layout and timing models pass;
``scripts/check_clocks.tcl`` passes at FF (289.0 ps, skew 50.2 ps) and
fails at SS: clk insertion delay 436.4 ps against 350 ps (skew 51.9 ps),
latest sink ``g_core[8].u_port.back_data[53]``, where ``route-f`` read
334.0 ps. The global-route estimate's 467.3 ps was therefore not mere
pessimism, as first read above. The cause is not yet measured; the
changes to the tree since ``route-f`` are the four root repeaters and the
tree wires at the default width with double spacing. A second sign-off run with the new views and without the four rows
(``signoff-g-full2``, ``--record``, same database) gave SIGNOFF PASS:
29 passed; frozen, antenna, levels, faults and record not applicable.

route-h
-------

``route-g``'s insertion delay at SS (436.4 ps against route-f's 334.0 ps)
comes from its root repeaters. ``make place`` from a clean checkout
repeated ``route-g``'s placement, and ``make cts`` repeated its tree
(``4_1_cts.odb`` sha1 ``0f51eda8`` again). A scratch trace of the clock
paths on that tree (placement estimate at 8 ohm/um, SS) shows two effects:

* Each of the four ``BUFx16f`` repeaters takes about 17 ps at SS (root
  buffer output 26.5 ps, ``clkbuf_0_clk`` input 95.3 ps). The balancing
  then brings every other branch up to the clk tree's latest sink, so the
  repeaters' delay lands on every sink. The balancing's first measure of
  the latest sink was 412.2 ps with the repeaters and 279.7 ps without.
* The macro drivers are fed from the nearest early tree net, and the
  repeaters' nets were the earliest. Three of them carried two macro
  drivers each, on wires with a half-perimeter of 150 to 156 um.

Tree variants were then built on the same placement, each in a scratch
folder with the flow's tree and global-route stages (3 threads), and
judged with ``scripts/check_clocks.tcl`` on the global routes
(``route-g``: 467.3 ps there, 436.4 ps extracted):

.. list-table::
   :header-rows: 1

   * - Run
     - Root of the tree
     - Latest sink before balancing
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
     - Hold buffers at global route, hold WNS
   * - ``route-g``
     - four repeaters
     - 412.2 ps
     - 467.3, 47.8
     - 309.0, 59.0
     - 840, +13.7 ps
   * - ``grt-h-rep4``
     - four repeaters, no macro driver on the root nets
     - 372.5 ps
     - 454.0, 75.8
     - 311.2, 80.8
     - 489, +12.9 ps
   * - ``grt-h-bare``
     - one wire, as ``route-f``, spaced tree wires
     - 279.7 ps
     - 345.6, 54.9
     - 241.3, 45.7
     - 176, +14.5 ps
   * - ``grt-h-rep2``
     - two repeaters, no macro driver on the root nets
     - 338.9 ps
     - 394.3, 47.1
     - 270.6, 44.4
     - 6, +12.1 ps
   * - ``grt-h-tap``
     - one wire, the register tree's delay chain moved beside
       ``clkbuf_0_clk``, no macro driver on the root net
     - 281.0 ps
     - 349.0, 49.5
     - 252.4, 49.1
     - 146, +14.2 ps

On the global routes the narrow root wire is no longer underrated: in
``grt-h-bare`` at FF the stage from the root buffer's output through the
wire and ``clkbuf_0_clk`` takes 54.5 ps (``route-f`` extracted: 60.9 ps,
estimated with its wide wire: 23.1 ps). The global-route repair therefore
sees the real root delay. In ``grt-h-tap`` both trees also share that one
wire, since the three ``delaybuf`` buffers that start the register tree
stand beside ``clkbuf_0_clk`` and are fed from the same wire end, so the
wire's estimate error no longer falls between them. ``grt-h-tap`` has no
overflow (31.3% usage, 9 extra passes), setup +100.4 ps at SS with the
100 ps margin, hold +14.2 ps and 64,343 instances.

The flow takes ``grt-h-tap``'s tree (``flow/macro_clocks.tcl``). Its
scratch build was copied into ``build/`` and ``make finish THREADS=14``
went on from its global route as ``route-h``. The tree and global route
ran on 3 threads there, against 8 and 12 in ``route-g``.

The detailed route on 14 threads (``5_2_route.log``) ended clean after 5
passes in 1 h 35 min, peak 28.3 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 23,765
     - 23.2 min
   * - 1
     - 4,352
     - 32.4 min
   * - 2
     - 3,600
     - 23.9 min
   * - 3
     - 139
     - 13.0 min
   * - 4
     - 0
     - 2.5 min

The whole ``make finish`` from the global route took 9,835 s. The flow's
final report (``6_report.json``) read setup +65.2 ps and hold +0.3 ps on
its extraction, no slew, capacitance or fanout violation, 64,484 standard
cells and 682,190 um of wire. Its worst hold path is a scan link inside
the ``clk`` tree, ``u_xbar.g_port[1].word[26]`` to
``u_xbar.g_port[0].word[56]`` SI at FF. ``scripts/check_clocks.tcl`` on
the routed database with ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - Result
   * - SS
     - 323.0 ps (``route-g``: 436.4 ps)
     - 47.3 ps
     - pass
   * - FF
     - 231.2 ps (``route-g``: 289.0 ps)
     - 45.2 ps
     - pass

The insertion delay at SS came out 26.0 ps below the global-route
estimate (``route-g``: 30.9 ps below).

What this leaves
----------------

Since ``route-f`` the reserve on M4 to M7 is 12%, and ``route-g`` and
``route-h`` routed clean in 6 and 5 passes. The routed ECO stage
(``flow/eco.tcl``) has not yet finished a run (``eco-f`` above), so it
stays off by default and out of ``make signoff``. ``route-h``'s hold
slack on the flow's extraction is only +0.3 ps, and the scan links inside
the ``clk`` tree are where the estimate at global route loses most of its
15 ps margin.
