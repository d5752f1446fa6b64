Steal window from the first synthesis
=====================================

The plan sets ``STEAL_WINDOW`` after the first synthesis, to the value whose
placed cell count comes nearest 48,000. We synthesized the full design at
the slow corner, before the scan swap, at the planned window of 8 and at
the smallest allowed window of 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Cells
     - Area with macros (um2)
   * - ``synth-w8`` (``build/flow/real``, first pass)
     - 8
     - 55,786
     - 13,435
   * - ``synth-w4`` (``build/trial_w4``)
     - 4
     - 51,198
     - 12,848

From ``synth_stat.txt`` of the two runs::

    55786 1.34E+04 cells
   Chip area for module '\trs': 13434.774780

    51198 1.28E+04 cells
   Chip area for module '\trs': 12848.119320

Placement adds buffers, so both lie above 48,000 placed cells, and the
window of 4 comes nearest. The window sets the crossbar's width and the
steal compare. The scoreboard's 32 shared open-word slots (about 16,700
cells of the west strip) are what lifts the block above the plan's
estimate, not the window. The window is now 4 in ``rtl/trs.sv``, and
``place-2`` has 52,268 placed cells, 9% above the estimate. Windows 6 to 16
were not synthesized, because a wider window only adds cells.

A window of 4 also narrows the crossbar in the middle band (R14) and halves
the farthest steal distance to one column, so the crossbar stage has slack
to spare. What it costs is fewer victims per port: each port steals from the
three other queues of its two columns.
