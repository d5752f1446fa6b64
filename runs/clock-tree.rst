Clock tree
==========

The first tree (run ``route-a``) missed both clock targets and left 5,058
hold violations for repair. We then built the tree again on the placed
database of that run in scratch sessions (``cts-t1`` to ``cts-t6``, the tree
builder with the flow's settings, no timing repair) and measured every
``clk`` sink with parasitics estimated from placement. Figures are the
midpoint of early and late arrival, in ps, as the port budgets count them.

Cause
-----

In ``route-a`` the macros' clock pins hung on the nearest leaf of the
register tree. A queue macro's ``rclk`` and ``wclk`` are 25 fF each, as much
as 80 flops, so those leaves became the slowest of the tree. The timing
report of the latest sink shows both that stage and the port's own drive:

::

     Cap   Slew  Delay   Time   Description
    22.6  147.9   60.0   60.0 ^ clk (in)
    ...
    68.0   63.1   33.0  299.6 ^ clkbuf_4_15_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
          164.0   51.5  351.1 ^ clkbuf_macro_13/A (BUFx12f_ASAP7_75t_SL)
    50.4   58.9   45.1  396.2 ^ clkbuf_macro_13/Y (BUFx12f_ASAP7_75t_SL)

The port is driven by the BUFx2 of the constraints, which spends 60 ps and a
148 ps edge on the wire to the first buffers. At the fast corner, the
gated flops of the queues' write data reached their clock about 165 ps after
the edge and the macros 260 ps after it, so every macro input failed hold by
up to 107 ps, and timing repair ran out of buffers (``RSZ-0060``) until the
HB delay cells were freed.

Fix
---

Each macro gets its own buffer, fed from the net that feeds the nearest
leaf buffer and placed beside it (``cts-t3``). A first try that placed it at
the macro's pins (``cts-t2``) left a long branch on the feeding net, and one
fed a level higher (``cts-t4``) spread the macros further. A BUFx16f root
buffer at the west pin takes the wire from the port. ``-balance_levels``
(``cts-t6``) is obsolete in this tree builder and changed nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flops at SS, min to max
     - Macros at SS, min to max
     - Flops at FF, min to max
   * - ``cts-t1``
     - macros on the nearest leaf, as in ``route-a``
     - 277 to 358
     - 320 to 368
     - 174 to 233
   * - ``cts-t2``
     - own macro buffer at the macro's pins
     - 277 to 362
     - 321 to 374
     - 174 to 243
   * - ``cts-t3``
     - own macro buffer beside the leaf, root buffer
     - 245 to 324
     - 288 to 340
     - 165 to 221
   * - ``cts-t4``
     - macro buffer one level higher
     - 245 to 324
     - 263 to 366
     - 165 to 217
   * - ``cts-t5``
     - ``cts-t3`` with BUFx16f for the macro and root buffers
     - 246 to 325
     - 290 to 342
     - 166 to 222

``cts-t5`` is what the flow builds. Its flops meet 350 ps with 25 ps to
spare, but the macros still arrive about 36 ps after the flops' mean, so
flops and macros together spread over 96 ps at the slow corner against the
80 ps target. The gated flops alone spread over 79 ps: the smallest gated
trees (the walker's output registers, 109 sinks) come earliest, and the
scoreboard's slot registers latest.

Not done
--------

The routed tree of ``route-b`` is measured by ``scripts/check_clocks.tcl``,
which counts the late arrival with the 5% derate and the port's driver, so
its figures are about 5% above these. The skew target stays open in
``signoff/pending``.

Second study
------------

A second set of scratch trees (``cts2-*``, logs in ``build/cts_h/trials``,
index in ``INDEX.txt`` there) started again from ``route-b``'s
``3_place.odb`` and measured each tree with ``scripts/check_clocks.tcl``
(placement parasitics, late arrival with the derates and the port driver),
so its figures compare directly with the ``route-b`` row of the run table.

It found three causes. The tree is built on the M5 clock-wire estimate, but
the check uses the platform's estimate, which puts the same tree about 60 ps
later. The tree builder clusters the 199 clock gates like macros, four to a
buffer within 84 um, and then adds 51 delay buffers inside the gate tree and
7 on the trunk from its own estimate of each gated branch, which here is
wrong: the scoreboard's slot registers carried five of them and still came
last. And each macro buffer sat beside a register leaf, fed from a net of 16
loads, with 20 to 30 um of wire to 50 fF of clock pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS max, skew (ps)
     - FF max, skew (ps)
     - FF hold violators before repair
   * - ``cts2-t0``
     - the flow of ``route-b``, rebuilt
     - 413.5, 114.2
     - 313.6, 97.0
     - 3,376
   * - ``cts2-t1``
     - ``-no_insertion_delay``
     - 423.8, 204.3
     - 331.4, 171.1
     - 4,398
   * - ``cts2-t3``
     - the 51 delay buffers of the gate tree taken out
     - 413.5, 139.1
     - 324.7, 130.1
     - 3,131
   * - ``cts2-t8``
     - gate clusters of four within 20 um
     - 401.5, 97.6
     - 306.3, 95.2
     - 3,350
   * - ``cts2-t10``
     - ``cts2-t8`` and a buffer at least every 30 um
     - 403.1, 93.7
     - 301.5, 85.4
     - 3,254
   * - ``cts2-f2``
     - ``cts2-t10``, gated roots beside their gates, macro buffers at the
       macros' pins fed from an early free net, three balancing passes, in
       the flow's tree stage after its repair
     - 373.3, 36.0
     - 278.4, 40.8
     - 0 after repair (5,942 hold buffers)

In ``cts2-f2`` the port registers (the 1,697 registers in the fan-in or
fan-out of the dispatch and completion ports) lie within 15.0 ps of their
mean at SS and 20.9 ps at FF. The balancing adds 392 BUFx4f buffers ahead of
early branches. Insertion delay at SS is still 23 ps over 350 ps. On the
latest path 69 ps go from the root buffer at the west pin to the H-tree's
root at the die centre, so the west gates' branches cross the die and come
back. A placed trunk along the spine is the likely fix and was not tried.
Clock slew and capacitance on the balancing chains, the SLVT share and power
were not checked in this study.

route-d
-------

``route-d`` took ``route-c``'s placement (the RTL of ``51f7a93``) through
the flow's tree stage and global route with the files of ``cts2-f2``
(``make do-4_1_cts do-4_cts do-5_1_grt``, 4 threads). ``scripts/check_clocks.tcl``
on its ``5_1_grt.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
     - Hold buffers, tree and global route
     - Setup WNS at global route
   * - ``route-b``
     - 413.5, 114.2
     - 313.6, 97.0
     - 7,040 and 518
     - -2.8 ps
   * - ``route-d``
     - 361.6, 38.1
     - 263.0, 34.2
     - 5,980 and 285
     - +1.5 ps

Global route of ``route-d`` had no overflow (26.06% usage) and the flow's
report showed no slew or capacitance violation. Insertion delay at SS is
11.6 ps over its 350 ps target. These figures rest on estimated
parasitics, and ``route-d`` has not been routed in detail.

Clock tree insertion delay
--------------------------

``route-d``'s tree had 353.7 ps of insertion and 45.5 ps of skew at SS on
parasitics from its global routes, and ``route-b`` had come out routed
close to its own estimate, so the tree had to come down. Three causes set
the insertion delay. The gated branches end latest, the walker's spine gate
first, with its 109 flops over 140 by 57 um, and everything else is padded
to meet them (the seven ``delaybuf`` buffers ahead of ``clkbuf_regs_0_clk``
in ``route-b``). The padding was balanced on the platform's clock wire
estimate of 51 ohm/um, which ended ``route-d`` 36 ps above its latest
unpadded branch at global route. And the root net detoured through the
scoreboard channel, 180 um on M4 to M6 for a 103 um distance.

The tree builder and the padding now estimate clock wires at 8 ohm/um and
0.18 fF/um, the padding goes at the highest input below which every sink
is early and aims at a target fixed before it starts, and tree nets over
20 um and leaf nets over 45 um get a wide routing rule (0.12 um on M4 and
M5, 0.16 um on M6 and M7). The padding script stops unless every ``clk``
flop and macro clock pin is timed below the root; a variant that connected
one clock pin per macro stopped with "clk tree: 10338 clock pins timed
below the root, 10354 expected".

``f1`` is the flow's tree and global-route stages on a copy of
``route-d``'s placement (4 threads), measured with
``scripts/check_clocks.tcl`` on a SPEF written from the global routes:

.. list-table::
   :header-rows: 1

   * - At global route
     - ``route-d``
     - ``f1``
   * - insertion and skew, SS (ps)
     - 353.7, 45.5
     - 297.5, 33.8
   * - insertion and skew, FF (ps)
     - 244.2, 34.1
     - 190.2, 25.0
   * - worst clock-pin slew at TT (pins over 60 ps)
     - 87.7 (11)
     - 43.7 (0)
   * - port registers, largest deviation from the mean at SS, TT, FF (ps)
     - 23.6, 16.5, 12.6
     - 19.6, 15.7, 14.3
   * - setup WNS of the flow (ps)
     - +1.5
     - +6.6
   * - hold buffers after the tree and at global route
     - 5,980 + 285
     - 4,343 + 292
   * - BUFx4f padding buffers
     - 498
     - 185

Removing the tree builder's own delay buffers made the spine branch later
(261.6 to 298.3 ps) and was dropped, and ``-delay_buffer_derate`` changed
nothing. ``make check-tree`` judges the tree on the placement estimate with
the platform's clock wires, which cannot see the wide wires; on ``f1`` it
reads 355.1 ps at SS, 58 ps above the global route. Not run here: detailed
routing of ``f1`` and sign-off's extraction of the wide wires.
