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
