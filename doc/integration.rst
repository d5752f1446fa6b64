Sheridan-TRS integration notes
==============================

Sheridan-TRS is delivered to the GPU top level as one hard block, ``trs``,
with its GDS, LEF abstract, Liberty timing models, netlist, SPEF and the SDC
that it was signed off with. None of these views is built yet; this page
states what they will carry. This page lists what the top level must provide
and what it can rely on. Port behaviour is in Sheridan-TRS interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 800 MHz
     - the GPU core clock, from the clock spine that also clocks the
       shader cores' port flops
   * - ``pclk``
     - 100 MHz
     - the APB clock, asynchronous to ``clk``

The block's clock tree is built from the ``clk`` pin at mid-height on the
west edge. The insertion delay to every flop and macro clock pin is at most
350 ps at the slow corner, with at most 80 ps of skew, which matches the
arrival at the shader cores' port flops on the spine. The port budgets below
count from the mean clock arrival at the block's port registers.

In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``test_mode``
high.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released at any time. Each is
synchronized on both edges inside the block, so each must stay low for at
least four cycles of its clock, with the clock running. A reset of one
domain leaves the other running. After ``rst_n`` the block spends 256 cycles
clearing its scoreboard, and ``STATUS.RUNNING`` reads one when it is done.
Software must set ``CTRL.ENABLE`` only once no core still holds a tile from
before a core-domain reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, in and out
     - Clock
   * - dispatch and completion
     - 625 ps
     - ``clk``
   * - scene intake and ring tail
     - 500 ps
     - ``clk``
   * - APB
     - 4 ns
     - ``pclk``
   * - test ports
     - a quarter of the period
     - their chain's clock

Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.
Every input goes to a register and every output comes from one, except the
test-mode bypass of the reset synchronizers.

Pins and power
--------------

Cores 0 to 7 sit on the north edge and cores 8 to 15 on the south edge, each
core's 84 pins grouped and centred on its column, in core order from west
to east. Scene intake, ring tail, APB, clocks, resets and test ports are on
the west edge. A pin order file with every pin's edge, layer and offset,
generated from the placed database, is delivered at RTL freeze.

Signals use M1 to M7. M8 and M9 carry the block's supply straps, which are
its supply pins and meet the GPU grid. The static drop inside the block is
held to 3% of the supply at the workload's power, with 3 mW for each queue
macro and 2 mW for each scoreboard macro.
