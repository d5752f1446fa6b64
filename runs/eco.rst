Release 1.1 ECO
===============

``eco-c`` is ``make eco`` on ``route-h``'s routed database (release 1.0),
with ``eco/steal_disable.tcl`` of ``9af6319`` before that commit sorted the
changed nets by name (which orders the report only), on 8 threads. It adds
``CTRL.STEAL_DISABLE`` (interface, Stealing off), by hand, as the plan's
section Release 1.1 ECO lays out, and routes only the nets that it changes.
``eco-a`` was the same ECO before the corner-spacing fix (section Corner
spacing below). The release build, ``clean-h``, repeats ``eco-c`` from a
fresh clone (section Release build).

.. image:: eco.png

.. image:: eco_west.png

The first picture shows ``eco-c``'s whole block with the new cells (green)
and the rerouted nets (yellow): the register and its logic at the west
edge, the run across the middle band through a repeater at 82 um, and the
last repeater and the seven victim gates among the steal compare's
registers. The second is the west edge, with the cells around the new
ones.

The script's own lines
----------------------

From ``build/eco/logs/eco.txt`` and ``eco.log`` of ``eco-c``:

::

    cells added: 17
    nets changed: 35
    placed u_regs.steal_disable$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L) at 14.418 91.260, 18.819 um from its anchor
    placed eco_steal_disable_update (OA211x2_ASAP7_75t_L) at 5.454 91.530, 13.095 um from its anchor
    placed eco_steal_enable_buffer_1 (BUFx4f_ASAP7_75t_L) at 84.726 90.720, 3.784 um from its anchor
    placed eco_victim_valid_gate_6 (AND2x2_ASAP7_75t_L) at 195.696 74.250, 0.621 um from its anchor
    fill cells removed: 23
    nets held as special wiring: 60360
    patches of held wires: 113891
    held shapes near the changed nets drawn as obstructions: 214922
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:35:18, elapsed time = 00:08:36, memory = 12768.65 (MB), peak = 13847.02 (MB)
    held nets given wires by the router, then restored: 0
    nets rerouted: 35
    [INFO DPL-0001] Placed 35 filler instances.

The anchor of the register's cells is the ``CTRL.ENABLE`` flop. The nearest
fill sites that no other net's M1 or M2 crosses lay 11 to 19 um from it,
in the rows at 91.26 and 91.53 um. The script took 931 s on 8 threads
(15.5 minutes, of which 8.6 in the detailed route), beside the release
build's detailed route on 14 threads, against 574 s for ``eco-a`` on an
idle machine. The cells and nets are those of ``eco-a``.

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
kept in the block. The router then sees the 35 changed nets as its only regular nets, and its
first pass over the die routed only those. Afterwards each held net gets its own wire
back. No ``DRT-1231`` came up, since no pin of a held net needed a new
access. We have not reproduced the earlier stop on this database, so that
cause rests on the earlier runs' records and this run's absence of it.

Five things had to be found on the way, each in a scratch run of the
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
   * - fifth
     - one M2 short that the router could not clear, between a held net's
       M2 and the output of the middle repeater
     - a new cell takes only sites that no other net crosses on M1 or M2
   * - ``eco-a`` (sign-off, ``signoff-eco-a``)
     - ``routing`` and ``drc``: 3 M2 and 5 M3 corner-to-corner spacing
       markers (20 nm), each between an ECO wire and a held net's wire
     - held shapes near the changed nets become obstructions, and held
       wiring takes the wires' patches (section Corner spacing)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``route-h``, ``signoff-clean-h``)
     - 1.1 (``eco-c``, ``signoff-eco-release``)
   * - cells added, moved, removed
     -
     - 17, 0, 0
   * - nets routed again
     -
     - 35
   * - detailed route
     - 5 passes, 1 h 35 min on 14 threads
     - 5 passes (145, 11, 11, 11, 0 violations), 8.6 min on 8 threads
       beside another run, 13.8 GB
   * - setup WNS at SS
     - +65.2 ps
     - +65.2 ps (the same path)
   * - setup WNS at TT and FF
     - +227.4 ps, +293.1 ps
     - +226.1 ps, +292.8 ps
   * - hold WNS at FF
     - +4.2 ps
     - +4.2 ps (the same path)
   * - hold WNS at SS and TT
     - +17.3 ps, +9.8 ps
     - +15.8 ps (the same path), +11.1 ps
   * - clk insertion and skew at SS (``check_clocks``)
     - 323.0 ps, 47.3 ps
     - 323.0 ps, 47.3 ps
   * - clk insertion and skew at FF
     - 231.2 ps, 45.2 ps
     - 231.2 ps, 45.2 ps
   * - power
     - 150.08 mW
     - 150.08 mW
   * - wire length, vias
     - 682,191 um, 740,702
     - 682,698 um, 741,186

The 1.1 figures are those of ``clean-h``'s ECO, whose DEF equals
``eco-c``'s. ``eco-a``'s were the same but for the route (4 passes, and
the eight corner markers below).

eco-a's sign-off
----------------

The sign-off run ``signoff-eco-a`` (``signoff run signoff/trs-1.1.toml -j 8
--record`` on ``eco-a``) passed 28 checks and failed two, ``routing`` and
``drc``:

::

    FAIL  routing      5 of 7 items passed, 1727 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _14930_ and _22274_ at 15.366 103.347 um, _37704_ and net9144 at 7.944 103.851 um, _42019_ and net9144 at 7.986 101.115 um
            fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _02017_ and net8993 at 163.323 77.659 um, _03813_ and net9144 at 10.359 104.586 um, _07588_ and net7018 at 12.663 109.141 um and 2 more
    FAIL  drc          3 of 5 items passed, 1743 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (15.37, 103.35) in trs; stock blocks have none
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (10.36, 104.59) in trs, (163.32, 77.66) in trs; stock blocks have none
    PASS  frozen       5 of 5 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL trs-1.1 (not signed off): 28 passed; failed: routing, drc

Every marker pairs a net that the ECO routed (``_02017_``, a victim input,
``_07588_``, an address bit, ``_14930_``, the read decode) with a net that
it held. The router keeps the ordinary spacing to special wiring, which is
why it reported no violation, but it did not check the corner-to-corner
rule of M2 and M3 against it. Both misses stood in ``signoff/pending``
until the fix below.

Two fixes were tried in scratch runs of the script and neither ran to its
end. After the first route, the script found the held nets that had a
corner within 40 nm of a changed net's corner on the same layer (82 nets)
and released them for a second route, so that the router would check and
move them among the changed nets:

* with their own wires back and guides over their extent on M1 to M7 (and,
  before that, with 1.0's own guides restored), the router stopped at once
  on ``[ERROR DRT-0218] Guide is not connected to design`` for 78 of the 82
  nets;
* with their wires removed and new guides from a second incremental global
  route, it stopped on the same error, after ``DRT-0215`` warnings that
  their pins were not covered by a guide.

The other figures of ``signoff-eco-a``: IR drop 1.41% on VDD and 1.22% on
VSS, clock slew 54.7 ps at TT, port-register spread 16.7 ps at SS, no
electrical violation, coverage 599 of 599 lines and 185 of 185 branches,
mutants 28 of 30 and 18 of 20 in control, bench 16 of 16 with the walk at
4,092 cycles, and the ECO's goals met (17 cells added, none moved or
removed, 35 nets rerouted).

Own checks on ``eco-a``'s database, each run alone by its ``make`` target
with ``VARIANT=eco`` on the repeated ``make eco`` (whose views were byte
for byte those of the first):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck VARIANT=eco`` (routed netlist and the patched RTL's
       synthesized netlist)
     - XCHECK PASS on both
   * - ``make scan-sim VARIANT=eco``
     - SCAN PASS; 10,319 ``clk`` scan flops on their chains, chain 20 now
       449 flops (448 in 1.0), the new register on it
   * - ``make check-clocks VARIANT=eco``
     - pass: clk insertion 323.0 ps and skew 47.3 ps at SS, 231.2 ps and
       45.2 ps at FF, as in 1.0
   * - ``make check-layout VARIANT=eco``
     - pass
   * - ``make check-model VARIANT=eco VIEWS=build/eco/views``
     - pass at SS and FF; worst clock-to-output 4.2 ps early at SS and 4.9 ps
       early at FF, both on ``dispatch_valid[15]``, within 2%

``signoff-eco-b`` is ``signoff run signoff/trs-1.1.toml -j 8`` on the
repeated ``make eco``, with the two rows in ``signoff/pending``:

::

    OPEN  routing      5 of 7 items passed, 1706 s
    OPEN  drc          3 of 5 items passed, 1983 s
    SIGNOFF OPEN trs-1.1 (not signed off): 29 passed; open: routing, drc; not applicable: antenna, levels, faults

It found the same eight markers at the same places, and its ``record``
check found every main figure within 2% of ``signoff-eco-a``'s.

Corner spacing
--------------

The third attempt on ``eco-a``'s eight corner markers started from the
cause. The router's own
``drt::check_drc``, run in scratch sessions on boxes around each rerouted
net of ``eco-a``'s database, reports exactly the eight markers of
``signoff-eco-a`` among those that involve a rerouted net. On a 4 um box
round the first of them (``_14930_`` against ``_22274_`` at 15.37,
103.35 um):

.. list-table::
   :header-rows: 1

   * - ``_22274_``'s wire drawn as
     - Corner marker reported
   * - its own regular wire (as in the final database)
     - yes
   * - special wiring, as the ECO held it
     - no
   * - obstructions with the same shapes
     - yes

So the router keeps no corner-to-corner spacing to special wiring, though
it does to obstructions. The ECO now draws every held shape within 1 um of
a changed net's global route guides as an obstruction (214,922 shapes),
and the rest as special wiring as before. The obstructions go once the
route has ended, before the held wires come back.

A scratch run with only that change left one corner marker, between
``net9144`` and ``_37452_`` at 16.78, 102.46 um. ``_37452_``'s shape there
is a patch (a ``RECT`` of its DEF route, 9 by 18 nm beside a via), and
``dbWirePathItr``, with which the held wiring had been built, skips
patches: the held nets have 113,891 of them, and the router never saw
any. The ECO now reads each held wire's patches from its opcodes, with the
point and layer that ``dbWireDecoder`` gives each one, and holds them as
obstructions or special wiring like the other shapes. With both changes
(``eco-c``) the detailed route needed five passes (145, 11, 11, 11 and 0
violations, 8.6 minutes on 8 threads), and the router's check on boxes
round each rerouted net found no corner marker. It did report one
same-net spacing marker on ``_07587_`` (M3, at 8.00, 112.49 um, the 8 nm
between two of its stacked via enclosures, which its own M3 segment
covers) on boxes of 10 um and larger, but none on a 2 um box round the
spot. The router's check was only a development aid here. The sign-off's
``routing`` and ``drc`` checks judged the result and found no marker
(``signoff-eco-release``, below).

Release build
-------------

``clean-h`` is a fresh clone of ``6bc51bb`` with ``build/`` empty. It
routed 1.0 by ``make finish THREADS=14`` (a DEF equal to ``route-h``'s),
was fast-forwarded to ``31bbe7e``, and ran ``TRS_ECO_SIGNOFF_ARGS=--release
make signoff THREADS=14``. The ECO inside it (740 s for the script, of
which 6.4 minutes in the detailed route beside 1.0's sign-off run, and
525 s for extraction, netlist and GDS) gave the same report, pass counts
and DEF as ``eco-c``, and views equal to the committed ``handoff/1.1``.
Its release run ``signoff-eco-release`` (``signoff run
signoff/trs-1.1.toml -j 7 --release``):

::

    PASS  lock, rebuilt, placement, size, structure, grid, design,
          parasitics, electrical, slack, corners, frozen, lvs, crossings,
          coverage, macros, exceptions, clocks, constrained, sdc, power,
          routing, bench, ir, equiv, gatesim, rtl, drc, mutants, goals,
          faults, record
    N/A   antenna, levels
    PASS  routing      6 of 6 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  frozen       5 of 5 items passed, 317 s
    PASS  faults       5 of 5 items passed, 888 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trs-1.1: 32 passed; not applicable: antenna, levels

Its mutant draw caught 28 of 30, and 18 of 20 in control. The two control
survivors, the walker's ``~scene_end`` and port 8's in-flight bits, are
recorded with their reasons in doc/verification.rst (Mutants). Coverage
was 599 of 599 lines and 185 of 185 branches, and the bench 16 of 16 with
the four tests of the bit.

The own checks of ``make signoff`` on the ECO's database all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco_xcheck_final``, ``eco_xcheck_synth`` (routed netlist and the
       patched RTL's synthesized netlist)
     - XCHECK PASS on both
   * - ``eco_scan_sim``
     - SCAN PASS; chain 20 now 449 flops (448 in 1.0), the new register
       on it
   * - ``eco_clocks_slow``, ``eco_clocks_fast``
     - clk insertion 323.0 ps and skew 47.3 ps at SS, 231.2 ps and 45.2 ps
       at FF, as in 1.0
   * - ``eco_layout``
     - pass
   * - ``eco_model``
     - pass at SS and FF; worst clock-to-output 4.2 ps early at SS and
       4.9 ps early at FF, on ``dispatch_valid[15]``

The stage at head
-----------------

After release 1.1 the routing and placement of ``eco/steal_disable.tcl``
became the routed ECO stage ``eco/stage.tcl``, and the script's edits
became the stage's regression case ``tests/eco/steal_disable.tcl`` (plan,
Routed ECO). The run ``eco-regression`` of that case on ``route-h`` gave a
DEF equal to ``eco-c``'s (run record Mainline after release 1.1, Routed ECO
stage). The whole-die stage ``flow/eco.tcl`` of ``eco-b`` and ``eco-f``
was removed from the flow, and its runs stay recorded in the run record
First routes.
