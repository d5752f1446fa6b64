Sheridan-TRS integration notes
==============================

Sheridan-TRS is delivered to the GPU top level as one hard block, ``trs``,
with its GDS, LEF abstract, Liberty timing models, netlist, SPEF and the SDC
that it was signed off with. This page lists what the top level must provide
and what it can rely on. Port behaviour is in Sheridan-TRS interface.

Views
-----

``make views`` builds them from the routed database into ``build/views``.
The LEF abstract, the pin order and both Liberty models are also kept in
``handoff/`` (``make handoff``), and the sign-off compares them with the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trs.gds``
     - the layout; the 20 SRAM macros have no layout of their own and stay
       empty cells
   * - ``trs.lef``
     - the abstract, 219.456 x 137.160 um, pins on M4 to M7 and the supply
       straps on M8 and M9; every layer from M1 to M9 is an obstruction
       over the core
   * - ``trs_slow.lib``, ``trs_fast.lib``
     - timing models at SS and FF, see below
   * - ``trs.v``, ``trs.spef``
     - the routed netlist and its extracted parasitics
   * - ``trs_func.sdc``, ``trs_shift.sdc``
     - the constraints of both modes; they source the sign-off's
       ``sdc.tcl`` for the port budgets against the mean clock arrival
   * - ``trs_pins.txt``
     - every pin's edge, order, layer and centre

``scripts/abstract.tcl`` refuses an abstract in which ``VDD`` or ``VSS``
lacks shapes on either M8 or M9. One SPEF serves both corners. The
platform's extraction rules for ASAP7 describe a single corner, so the
flow's extraction gives one set of values, and the sign-off times both
corners with the same wires.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads
only its corner's libraries, from a copy of ``func.sdc`` without
``set_driving_cell`` and ``set_load``, because the top level times its own
drivers and loads. Setup and hold are scalars against the rising edge of
``clk`` or ``pclk``. The Liberty models report ``VDD`` and ``VSS`` as plain
input pins.

Each output pin carries the port's wire inside the block as its
capacitance, and its clock-to-output table is indexed by the whole load on
the block's driver, that capacitance included. ``write_timing_model``
builds the table from the path at the SDC's load, so a model written with
the 4 fF of ``func.sdc`` would count that load twice. A timer that leaves an
output pin's own capacitance out of the load reads these arcs early, by up
to 60 ps on the long ``scan_out`` wires at SS.

The arcs are nominal. ``write_timing_model`` leaves the SDC's derates out,
and the top level derates the model as it derates any cell. That covers the
clock-to-output arcs. Setup and hold arcs are checks, which derates do not
touch, so they lack the block's own 5% on the data and clock paths behind
each input. On ``route-p`` with its timing ECO, the data and clock paths
behind an input arc are at most 629 ps at SS and 316 ps at FF (``make
check-model`` in ``signoff-p``), so the top level must allow about 31 ps
more setup and 16 ps more hold at the block's inputs than the models state.

``make check-model`` compares every port arc of both models with the block
itself (``scripts/check_model.tcl``). Each corner is timed in its own
session on the routed database with its SPEF, the flow's libraries and
``func.sdc`` without driving cells or derates, as the models are written.
Setup and hold come from the worst path from each input, measured from the
port to the register and from the clock port to that register's clock pin.
Clock-to-output is the latest arrival at each output at its 4 fF, against
the model's table at 4 fF plus the pin's own capacitance. An arc fails
when model and block differ by more than 2 ps or 2% of the block's figure,
whichever is larger. The 2 ps floor is well below the 10 ps hold
uncertainty, and 2% is less than half the 5% derate that the top level
applies. The check also fails on an arc that only one side has, and on any
Liberty line or timing group that it cannot read.

On ``route-p`` with its timing ECO (``make check-model``, run by ``make
signoff`` beside its sign-off run ``signoff-p``):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Compared, rise and fall
     - Worst difference at SS
     - Worst difference at FF
   * - setup
     - 876
     - 0.0 ps
     - 0.0 ps
   * - hold
     - 872
     - 0.0 ps
     - 0.0 ps
   * - clock to output
     - 2296
     - -4.2 ps (``dispatch_valid[15]``)
     - -5.1 ps (``dispatch_valid[15]``)

A negative difference means the model is early. The check passes at both
corners. On ``route-b`` it failed at FF on six arcs of ``scan_out[21]`` to
``scan_out[23]``, up to 11.5 ps early, because their ``BUFx2`` drivers
stood beside the last flop of each chain, up to 130 um north of the pins,
and the table counts such a wire as a lumped load on the driver, without
the delay along it. Since ``d097367`` the flow puts each ``scan_out``
buffer at its pin, so that the long wire lies ahead of the buffer, inside
the block's own paths.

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
west edge. The specification allows at most 350 ps of insertion delay to
every flop and macro clock pin at the slow corner, with at most 80 ps of
skew, and the shader cores' port flops on the spine are balanced to the
block's own arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest
     - Skew
     - Run
   * - SS
     - 310.7 ps
     - 52.8 ps
     - ``route-p`` with its timing ECO, routed and extracted
       (``scripts/check_clocks.tcl`` in ``signoff-p``)
   * - FF
     - 220.6 ps
     - 45.3 ps
     - ``route-p`` with its timing ECO, routed and extracted
       (``scripts/check_clocks.tcl`` in ``signoff-p``)

The port budgets below count from the mean clock arrival at the block's
port registers.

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
the west edge. ``handoff/trs_pins.txt`` gives every pin's edge, order,
layer and centre. It is generated by ``scripts/pin_order.tcl`` from the
routed database, whose pins are those of the placed one.

Every pin is its layer's minimum width: 0.024 um on M4 and M5, 0.032 um on
M6 and M7, and 0.4 um deep. The kit allows M4 to M7 only at odd multiples
of that width (ASAP7 design rule manual, rule W.3 of each layer), which
holds for the wire that the top level lands on a pin too. Releases 1.0 to
1.2 drew the ``clk`` pin on M6 0.064 um tall, which breaks M6.W.3; it is
now 0.032 um tall on the same centre, (0.2, 68.56) um
(``handoff/pins_since_1.0.txt``).

Signals use M1 to M7. M8 and M9 carry the block's supply straps, which are
its supply pins and where the GPU grid lands. Both layers hold VDD and VSS
pairs of 1.6 um straps, 1.6 um apart, one pair every 10.8 um across the
whole core, M9 north to south and M8 east to west. The abstract gives each
strap's position. The sign-off's drop figure assumes that the GPU grid
feeds every M9 strap. The abstract obstructs M8 and M9 over the core apart from
these pins.

The sign-off feeds each rail at the block's M9 pins alone and holds the
static drop inside the block to 3% of the supply at the workload's power,
with 3 mW for each queue macro and 2 mW for each scoreboard macro. The
block's own share is 0.69% on VDD and 0.60% on VSS on ``route-p`` with its
timing ECO (``signoff-p``), and the GPU grid's drop down to the M9 pins
comes on top. The abstract handed off has 33 VDD and 34 VSS shapes on M8
and M9, as 1.0's had.

Scan and test
-------------

The block is full scan with 24 chains. Chains 0 to 22 hold the ``clk``
flops, 448 or 449 each, and chain 23 the 85 ``pclk`` flops. ``scan_in[n]``
and ``scan_out[n]`` sit on the west edge and have a buffer of their own
inside the block. In shift mode ``scan_en`` and ``test_mode`` are high and
both clocks run at 100 MHz. ``test_mode`` opens every clock gate and takes
both reset synchronizers out of the path, so each reset acts directly in
test. SDFH has only an inverting output, so every stage inverts, and
``scan_out[n]`` gives the data shifted in at ``scan_in[n]`` inverted once
for each flop of the chain. ``make scan-sim`` flushes every chain on the
routed netlist.

Views of each release
---------------------

The top level holds the views of a release. The repository carries no
tags, so a release is named by its commit, and ``handoff/`` keeps its
files as released: release 1.0's LEF, pin order and Liberty models in
``handoff/1.0/``, release 1.1's in ``handoff/1.1/`` and release 1.2's in
``handoff/1.2/``. The top of ``handoff/`` holds the mainline's, which are
not released (Mainline). The netlist, GDS and SPEF are not committed. A release's
own ``make signoff``, run from its commit, rebuilds them with the rest of
its views.

The sign-off's ``rebuilt`` check compares the committed files with those
rebuilt from the routed database. ``signoff-h-full`` passed it for 1.0,
and the fresh-clone build ``clean-h`` gave views equal to the committed
files of both releases (run record Releases, Release 1.1).

Release 1.2
-----------

Release 1.2 is a full rebuild of the mainline (1.1's function and register
map) for power and area: clock gates on the macro clock pins, narrower
slot gates, fewer tie cells and hold buffers (plan, Macro clock gates and
Power). It also carries four RTL repairs: a register write raised as a
core reset begins is no longer carried out after the sweep, a read
answered across a core reset keeps its data, a repeated completion is
counted once, and ``INDEX`` holds for an oversize scene and in a scene's
first cycle (interface, Resets and Completions). No port or register field
changes. Its routed database is ``route-p`` with the timing ECO of
``eco/timing-route-p.tcl``, and its commit is ``6a54a79``, signed off from
a fresh clone in the release run ``release-p2``. Its views in ``handoff/1.2/`` replace those of
``route-n``, the layout before the repairs, which was never released.

The outline, the pins and their order are 1.0's. ``make signoff`` compares
the rebuilt views with ``handoff/1.0/`` (``scripts/compare_views.py``), and
in ``signoff-p`` the pin order table (1,643 pins) was equal line for line,
and the LEF's size (219.456 by 137.16 um) and its 1,645 pins, with their
order, directions, uses and port shapes, equal to 1.0's (run record
Release 1.2 build). The obstructions of the LEF differ. The top level
must take again:

* the Liberty models ``handoff/1.2/trs_slow.lib`` and ``trs_fast.lib``: every
  arc moved with the new layout. The ``clk`` pin's capacitance is
  2.587 fF at SS (1.0: 2.541) and 3.081 fF at FF (3.034), and its clock
  tree paths in the models are 231.0 to 305.8 ps at SS (1.0: 235.9 to
  318.8) and 161.5 to 217.5 ps at FF (163.1 to 229.2),
* the netlist, GDS and SPEF (``make views`` at 1.2's commit, after
  ``make signoff``, writes them to ``build/views``), for flat timing, LVS
  and the chip's GDS; the netlist holds cells of the kit's SRAM flavour
  (the ``HB*xp67_ASAP7_75t_SRAM`` delay cells and one
  ``BUFx2_ASAP7_75t_SRAM``), so the top level's libraries must include
  that flavour's buffer library,
* the scan description: every chain was stitched anew by placement, with
  the same 24 chains, ports and clocks as 1.0.

The SDC files are 1.0's.

Release 1.1
-----------

Release 1.1 adds ``CTRL.STEAL_DISABLE`` (interface, Stealing off) as an ECO
on 1.0's routed database. The outline, the pins and their order, and the
LEF abstract are unchanged: ``handoff/1.1/trs.lef`` and
``handoff/1.1/trs_pins.txt`` equal the 1.0 files byte for byte, and the 1.1
sign-off's ``frozen`` check holds the ports, pins, pin order and outline to
1.0's database. The top level must take again:

* the Liberty models ``handoff/1.1/trs_slow.lib`` and ``trs_fast.lib``,
  whose arcs moved by the new flop on a clock leaf and the new loads (the
  ``pclk`` pin's capacitance, for example, from 9.3032 to 9.2699 fF at SS,
  while ``clk``'s stays 2.5406 fF),
* the netlist, GDS and SPEF of the block (at 1.1's commit, ``make
  eco-views`` writes them to ``build/eco/views``), for flat timing, LVS and
  the chip's GDS,
* the scan description, since the new register sits on the chain that
  holds ``CTRL.ENABLE``, ahead of it, and that chain grows by one flop.

Software written for 1.0 must be checked against the ``CTRL`` rules of
Stealing off: a write of ones to unused bits now turns stealing off.

Release 1.2's layout draws the ``clk`` pin 0.064 um tall on M6, which
breaks the kit's rule M6.W.3 (Pins and power). The sign-off's DRC of its
release run read a sample of the die that missed the pin.

Mainline
--------

The mainline holds release 1.2's RTL, and its flow with the ``clk`` pin at
M6's minimum width, 0.032 um on the same centre. That is the only change
to the abstract (``handoff/pins_since_1.0.txt``), but every wire of the
layout was routed again: its routed database is ``route-q`` with the timing
ECO of ``eco/timing-route-q.tcl``. The top level keeps the views of a
release, named in the README by commit, and takes the mainline's only once
they are released; the mainline's are not. Once released, the top level
must take again:

* the LEF abstract ``handoff/trs.lef``, whose ``clk`` pin is the one change
  against 1.2's, and the wire that lands on that pin, which must be an odd
  multiple of 0.032 um wide,
* the Liberty models ``handoff/trs_slow.lib`` and ``trs_fast.lib``: the
  arcs moved with the new routes, and the ``clk`` pin's capacitance is
  2.597 fF at SS (1.2: 2.587) and 3.090 fF at FF (1.2: 3.081),
* the netlist, GDS and SPEF, and the scan description, as for 1.2.

Estimates
---------

Both SRAM masters (``fakeregfile_128x64`` for the queues and
``fakeram7_256x32`` for the scoreboard) have only a typical Liberty view,
which serves at SS and FF with a 10% derate on the macros' delays in the
constraints. Every figure that
runs through a macro pin therefore rests on that view and is an estimate:
the macros' setup and hold at their inputs, their clock-to-output on the
queue read and scoreboard read paths, the clock insertion delay to their
clock pins, and their share of power and IR drop, which the sign-off takes
as a fixed 3 mW and 2 mW.
