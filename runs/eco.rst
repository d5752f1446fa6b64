Release 1.1 ECO
===============

``eco-a`` is ``make eco`` on ``route-h``'s routed database (release 1.0),
with ``eco/steal_disable.tcl`` of the commit that this record lands with,
on 8 threads. It adds ``CTRL.STEAL_DISABLE`` (interface, Stealing off), by
hand, as the plan's section Release 1.1 ECO lays out, and routes only the
nets that it changes.

.. image:: eco.png

.. image:: eco_west.png

The first picture shows the whole block with the new cells (green) and the
rerouted nets (yellow): the register and its logic at the west edge, the
run across the middle band through a repeater at 82 um, and the last
repeater and the seven victim gates among the steal compare's registers.
The second is the west edge, with the cells around the new ones.

The script's own lines
----------------------

From ``build/eco/logs/eco.txt`` and ``eco.log``:

::

    cells added: 17
    nets changed: 35
    placed u_regs.steal_disable$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) at 14.418 91.260, 18.819 um from its anchor
    placed eco_steal_disable_update (OA211x2_ASAP7_75t_L) at 5.454 91.530, 13.095 um from its anchor
    placed eco_steal_enable_buffer_1 (BUFx4f_ASAP7_75t_L) at 84.726 90.720, 3.784 um from its anchor
    placed eco_victim_valid_gate_6 (AND2x2_ASAP7_75t_L) at 195.696 74.250, 0.621 um from its anchor
    fill cells removed: 23
    nets held as special wiring: 60360
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:27:51, elapsed time = 00:04:31, memory = 7625.03 (MB), peak = 8882.49 (MB)
    held nets given wires by the router, then restored: 0
    nets rerouted: 35
    [INFO DPL-0001] Placed 35 filler instances.

The anchor of the register's cells is the ``CTRL.ENABLE`` flop. The nearest
fill sites that no other net's M1 or M2 crosses lay 11 to 19 um from it,
in the rows at 91.26 and 91.53 um. The script took 574 s on 8 threads
(9.5 minutes, of which 4.5 in the detailed route and most of the rest in
the router's pin access), and the flow's extraction, netlist and GDS
another 9.5 minutes.

Why the earlier routed ECO walked the whole die
-----------------------------------------------

The flow's earlier routed ECO (``make finish TRS_ECO=1``, runs ``eco-b``
and ``eco-f`` in the run record First routes) routed a few hundred
changed nets, and every pass of its detailed route took about 40 minutes
on 14 threads with thousands of violations, about as long as the block's
own first route. The detailed router's first pass rips up and routes
again every regular net in each region that it works on, and an ECO's
regions are the whole die, so that pass was in effect a new route of the
block within the old guides. Its ``DRT-1231`` stops came on pins of nets
that the ECO had not changed but the router had ripped up (an SE, an SI
and a D pin of three untouched flops).

This ECO gives the router nothing else to rip up. After the incremental
global route, every net that keeps its wires has them copied into special
wiring, which the router treats as fixed, and its own wire is detached and
kept in the block. The router then sees 35 regular nets, and its first pass
over the die routed only those. Afterwards each held net gets its own wire
back. No ``DRT-1231`` came up, since no pin of a held net needed a new
access. We have not reproduced the earlier stop on this database, so that
cause rests on the earlier runs' records and this run's absence of it.

Four things had to be found on the way, each in a scratch run of the
script on ``route-h``'s database (``/var/cache`` scratch folders, not
kept):

.. list-table::
   :header-rows: 1

   * - Run
     - What stopped it
     - Fix in the script
   * - first
     - ``[ERROR DRT-0218] Guide is not connected to design`` for held nets:
       the router read their global route guides as nets to route
     - a held net's guides are cleared
   * - second
     - segmentation fault in ``dbITerm::setAccessPoint`` as the router
       wrote its results, on the access points stored by 1.0's route
     - the stored access points are cleared before the route
   * - third
     - the router destroyed every held net's wire as it wrote its results
       (60,360 nets with no wire afterwards)
     - the wire is detached before the route and attached again after it
   * - ``eco-try1`` (sign-off)
     - ``lvs``: two held nets shorted through the inside of the new scan
       flop, whose M2 shapes their M2 wires crossed; and ``electrical``:
       373 ps of slew at SS (320 ps allowed) at the far victim gate, with
       one ``BUFx4f`` driving the whole run
     - a new cell takes only sites clear of other nets' M1, and of M2 under
       its own M2 shapes; two repeaters split the run

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``route-h``, ``signoff-h-full``)
     - 1.1 (``eco-a``, ``ECO_SIGNOFF``)
   * - cells added, moved, removed
     -
     - ECO_CELLS
   * - nets routed again
     -
     - ECO_NETS
   * - detailed route
     - 5 passes, 1 h 35 min on 14 threads
     - ECO_DRT
   * - setup WNS at SS
     - +65.2 ps
     - ECO_SETUP
   * - hold WNS at FF
     - +4.2 ps
     - ECO_HOLD
   * - clk insertion and skew at SS (``check_clocks``)
     - 323.0 ps, 47.3 ps
     - ECO_CLK_SS
   * - clk insertion and skew at FF
     - 231.2 ps, 45.2 ps
     - ECO_CLK_FF
   * - power
     - 150.08 mW
     - ECO_POWER
