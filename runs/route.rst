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

An ECO stage before fill (``flow/eco.tcl`` at ``dd3f320``) extracted the
routed wires and timed both corners. Extracted, ``route-b`` missed setup by
91.9 ps and hold by 6.9 ps, against -2.8 and +9.7 ps at global route:

::

    ECO timing after detailed routing
    worst slack max -91.9
    tns max -1206.9
    worst slack min -6.9
    tns min -94.5

Its repairs ran (35 buffers on 18 nets, ``test_mode``'s among them, 614 hold
buffers, and 27 cells resized with 2 cloned, which brought setup to +12.3 ps
on the resizer's wire-load estimate for the changed nets). Its detailed
route, after an incremental global route in a new session, then took guides
for all 64,418 nets and counted 1.9 million violations at 70% of its first
pass, so it was stopped (``build/final2/eco_try1.log``). ``route-b`` was
finished without the ECO, and the stage is out of the flow until its
detailed route works on the changed nets alone.

A scratch trial on ``route-b``'s ``5_2_route.odb`` (``build/ecox``) put one
buffer on ``test_mode``'s net, wrote the guides after the incremental global
route, kept only the two changed nets' (1,073 guides), cleared the global
router's guides and read the kept ones back before the detailed route. The
router then kept the other nets' wires, but its first pass, which still
walked the whole die in 27 minutes, ended at 1,233 violations, 645 of them
M2 spacing. Its later passes were not seen before the session ended.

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

What this leaves
----------------

A reserve of 5% leaves the detailed router little room on M4 to M7 in the
west strip. Where the router spent its time was not measured by region. A
wider strip, or the
scoreboard's slot logic spread east of it, would be the lasting fix, and
needs a new floorplan. The routed ECO needs a detailed route that works
only on the nets it changed.
