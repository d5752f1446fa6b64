Power grid and static IR drop
=============================

Sign-off on ``route-b`` (``signoff.rst``) read a static drop of 6.97% on VDD
and 5.92% on VSS against the specification's 3%, both at queue macro 7 in
the north-east corner. Its analysis feeds each rail at the block's ten M9
pin shapes alone and gives each queue macro its Liberty power plus 3 mW
(scoreboard macros 2 mW), 147.2 mW for the block, of which 136.1 mW is in
the macros.

Where the drop builds up
------------------------

Sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` give the
current in every resistor of psm's grid model, and ``write_pg_spice`` on the
same database lists the same resistors with their values (733,474 on VDD).
Along any path from a pin, the I x R drops add up to at least the drop at
its end, and the smallest such sum equals it. A shortest-path search over
I x R therefore gives the drop at every node and the path it builds up
along. It matched sign-off's voltage at every terminal within 0.06 mV once
M8 was taken at 0.4 ohm a square. With the extraction rules' 0.34 ohm a
square it read the worst terminal 1.3 mV low. The search was a one-off
script in the build folder and is not kept.

The path of VDD from the nearest pin to macro 7, which draws 10.6 mA:

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Drop (mV)
   * - M9 pin at x 204 to M8, one via array
     - 7.3 mA
     - 0.1
   * - M8 strap at y 117.7, 3.8 um west to the last M7 strap (x 199.3)
     - 7.3 mA
     - 7.8
   * - M8 to M7, one via array
     - 9.2 mA
     - 0.2
   * - M7 strap, 2.3 um down to the M6 strap at y 115.4
     - 4.4 mA
     - 5.4
   * - M7 to M6 via array
     - 3.2 mA
     - 0.9
   * - M6 strap (0.288 um), 17.5 um east to the macro's M5 straps
     - up to 2.2 mA
     - 33.2
   * - M5 and M4 over the macro, with their vias
     - up to 0.2 mA
     - 1.1
   * - Total (sign-off 48.8)
     -
     - 48.7

Two thirds of the drop is on M6. No M7 strap lies east of x 199.3, so all of
the macro's current runs sideways along the six M6 straps over it, 1.3 to
2.3 mA each where they cross x 208. M8 and M7 add a quarter, because the M9
and M7 straps stood 4.8 um apart and one M8 crossing fed 9.2 mA into a
single M7 strap. The macro grid adds 1.1 mV and the rails nothing. On VSS
the same path gives M8 3.8, M7 6.4, M6 29.2 and the macro grid 1.2 mV. All
other queue macros but 8 and 9 were over the limit too, up to 5.3% at
macro 15. For macro 5, M8 gave 8.9 mV, M7 6.7, M6 11.0 and the vias 5.9,
since the 21.6 um grid reached each macro through one M7 strap.

Estimate
--------

``scripts/ir_estimate.tcl`` runs psm on a database with the M9 pins as the
only sources, M8 and M9 at the extraction rules' resistance, and power from
OpenSTA at the typical corner without activity, plus the specification's
array power on each macro. It checks that the current fed in from M9
matches the block power, which caught cells that the tree and the repairs had
added without supply connections in ``route-d``'s placed database (269.9 mA
against 292.9 mA). On ``route-b``'s routed database (run ``ir-b``)::

    net  kind    fed_mA  drop_mV  drop_%  scaled_%  limit  worst terminal (um)
    VDD  macros   294.5    49.95   7.135     7.135    3.0  g_core\[7\].u_queue.u_ram.u_macro (214.1960, 119.4240)
    VDD  cells    294.5    38.24   5.463     5.463    3.0  FILLER_482_3829 (207.8730, 131.4900)
    VSS  macros   294.5    42.55   6.078     6.078    3.0  g_core\[7\].u_queue.u_ram.u_macro (214.1960, 119.0400)
    VSS  cells    294.5    27.32   3.903     3.903    3.0  hold12900 (207.7110, 122.5800)

Sign-off's figures are 0.977 of these on VDD and 0.975 on VSS, and
``make ir-estimate`` and ``make ir-grid`` scale by 0.977. With sign-off's
own instance powers the same model read 6.83% and 5.86%, so the grid model
agrees within 2%. The rest comes from the cells, which draw 70 mW here
against the workload's 11 mW. Cells far from the macros therefore read high
(the west strip 16 to 22 mV here, 4 to 6 mV at sign-off), and a cell figure
scaled by the ratio is pessimistic.

Fix
---

``flow/pdn.tcl`` now places M8 and M9 straps every 10.8 um instead of
21.6 um, so that the last M9 pair ends 2.7 um short of the east edge. The
core's M7 straps keep their 21.6 um pitch but lie under every second M9
pair, and the macro grid adds one pair of M7 straps over the middle of each
macro, joined to the M6 straps below and the M8 straps above. Nothing
changes on M6 and below.

We judged it on ``route-d``'s placed database (``4_cts.odb``): run
``ir-d-old`` with its own grid (the previous ``flow/pdn.tcl``) and run
``ir-d-new`` with the supply wiring removed and the grid built anew by
``make ir-grid``'s script. Rebuilding the old grid the same way gave the
same figures as ``ir-d-old``. Drops in mV, percentages scaled by 0.977:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir-d-old``
     - ``ir-d-new``
   * - VDD, worst macro
     - 49.88 (6.96%), queue 7
     - 9.98 (1.39%), queue 1
   * - VDD, queue 7
     - 49.88
     - 6.55
   * - VDD, worst cell
     - 38.87 (5.43%)
     - 15.66 (2.19%), west strip
   * - VSS, worst macro
     - 42.89 (5.99%), queue 7
     - 8.68 (1.21%), queue 2
   * - VSS, worst cell
     - 27.83 (3.88%)
     - 13.26 (1.85%)
   * - M5, M6, M7 track length taken by supply
     - 8.9%, 15.6%, 6.3%
     - 8.9%, 15.6%, 7.7%
   * - Global route, M7 resource, overflow, wire length
     - 684,300, 0, 779,228 um
     - 678,703, 0, 780,106 um

The worst cell in ``ir-d-new`` is at the west edge (x 4.9), where 10 mV of
its 15.7 mV is on the M1 and M2 rails, in a region where the estimate's
cell power is about six times the workload's. The macros' paths now split
evenly: for queue 1, M8 1.4 mV, M7 2.1, M6 2.9, the macro grid 2.9 and the vias
above it 0.6.

The flow's own pdngen (``do-2_4_floorplan_pdn`` on ``route-d``'s
``2_3_floorplan_tapcell.odb``) ran without a warning and built the same
shapes. ``check_power_grid`` found both nets connected. Pin access on the
new grid found the same access points as on the old one (3,660 on the
macros, none missing on macros or cells). The macro M7 straps lie 2.6 um or
more from the macros' pin edge, and the only new shapes below M7 are V6
cuts inside the existing M6 straps.

Not run
-------

No routed run or sign-off has used the new grid yet. The new via arrays
between M7 and M8 use pdngen's default cut pitch, as ``route-b``'s did, and
only sign-off's drc check will show whether the denser arrays and the macro
M7 straps are clean. The estimate was not run at the slow corner.
