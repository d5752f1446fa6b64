Layout route-q: the clk pin at M6's minimum width
=================================================

Release 1.2's GDS (``route-p`` with its timing ECO) draws the ``clk`` pin
on M6 0.4 by 0.064 um. The kit allows M6 only at odd multiples of its
0.032 um minimum width (ASAP7 design rule manual, M6.W.3). The flow's
KLayout deck reports it, at (0, 68.56) um, but the sign-off's ``drc`` reads
the GDS in a sample of 10 um windows, and the sample of its default draw
leaves the pin out; a sample drawn with ``--seed 2`` holds it (reported
from a clean checkout of ``be6cb32``, and not repeated on ``route-p``
here). This record gives the layout that corrects the pin and the
whole-die DRC check that now stands beside the sign-off's.

The pin
-------

``flow/pins.tcl`` drew ``clk`` with its own ``-pin_size {0.4 0.064}``. It
now goes through the same ``place_row`` as every other west pin, which
takes the layer's width: 0.032 um, on the same centre (0.2, 68.56) um. The
built LEF differs from release 1.2's only in that rectangle, and
``scripts/compare_views.py`` holds the rebuilt views to release 1.0's
with that one change listed (``handoff/pins_since_1.0.txt``)::

    pin order: 1643 pins, equal
    LEF pin clk: changed as listed, M6 (0.0, 68.528, 0.4, 68.592) to M6 (0.0, 68.544, 0.4, 68.576)
    LEF size: 219.456 by 137.16 um, equal
    LEF pins: 1645 pins, names, order, directions, uses and shapes equal
    COMPARE PASS

route-q
-------

``route-q`` is ``make finish THREADS=14`` with the new pin, from
synthesis (which the pin does not touch) to GDS, in 6,893 s. The root
clock buffer is placed from the pin's lower edge, which moved by 16 nm,
and the placement, tree and routes moved a little with it: global route
read +100.21 ps of setup at SS (``route-p``: +100.43), and the detailed
route took 4,666 s, from 23,723 violations after its first pass to 0,
with 643,380 um of wire (``route-p``: 643,163 um).

With ``route-p``'s timing ECO (``eco/timing-route-p.tcl``), whose edits all
still found their cells and nets by name, the sign-off's timing
(``timing-q1``, ``signoff run --only slack,electrical``) met both limits
but failed ``electrical`` and missed two of release 1.2's goals:

::

    FAIL  electrical   7 of 13 items passed, 300 s
            fail slew/func/SS: 14 pins over; worst _70414_/B2 0.3311 ns (at most 0.32), _70227_/B1 0.3308 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 301 s
    figures: period_ns=1.25 setup_slack_ns=0.039659 hold_slack_ns=0.003138

The 14 pins lie on two nets: ``net9498``, a ``BUFx6f`` driving 27 loads, of
which the 14 north-east of it, up to 31 um away, read 0.321 to 0.331 ns,
and ``_06085_``, a scan flop's ``QN`` with one load 72 um north. Setup at
SS was 39.7 ps (goal 40) at ``u_scoreboard.g_slot[27].stored_mask[28]``,
and hold at FF 3.1 ps (goal 4) at port 1's ``back_data[50]`` ``SI`` from
queue 1's ``tail[5]``, the endpoint that ``route-p``'s ECO had left at
4.5 ps.

The timing ECO of route-q
-------------------------

``eco/timing-route-q.tcl`` keeps ``route-p``'s edits and adds:

* a ``BUFx4f`` at the middle of ``net9498``'s 14 far loads, which takes
  them (placed 1.45 um from that point),
* a ``BUFx4f`` beside the flop of ``_06085_``, which takes the far load
  (placed 18.9 um away, towards that load),
* ``clkbuf_leaf_39_clk_regs``, the clock leaf of queue 1's ``tail[5]``, in
  the LVT flavour (same footprint), so that its 14 flops take their clock
  about 1 ps later at FF and 3.3 ps later at SS.

Its first form put a delay cell before ``back_data[50]``'s ``SI``, but the
stage's nearest place for it was 105.5 um away, the same want of space
that ``route-p``'s ECO met. The capturing flop in the SLVT flavour read
1.4 ps in the flow's timing, and the launching flop in the SRAM flavour
would read 23.5 ps but has no simulation model among the locked flop
models, so the launching clock was made later instead. The second form
swapped the balancing buffer above that leaf, ``clkbuf_balance_201``, to
the SRAM flavour: 10.7 ps later at FF and 20.0 ps at SS. Its sign-off
timing (``timing-q2``) passed with 41.8 ps of setup and 5.6 ps of hold,
but ``make check-clocks`` read the clock's skew at SS as 77.5 ps of the 80
allowed (52.7 ps on ``route-q`` without the ECO), which gives up the
limit's margin for a goal's, so the third form, the one in the tree,
swaps the leaf buffer alone. Its sign-off timing (``timing-q3``):

::

    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        36 of 36 items passed, 299 s
    figures: period_ns=1.25 setup_slack_ns=0.041752 hold_slack_ns=0.003819

Setup and slew are met, and hold at FF is 3.8 ps at the same endpoint, the
next at 5.6 ps: release 1.2's 4 ps goal stays missed by 0.2 ps and stands
in ``signoff/pending``.

The third form also swapped ``_65260_``, the setup path's next-to-last
gate, to its SLVT flavour (same footprint), 9.4 ps more at that endpoint in
the flow's timing. ``signoff-q`` (``TRS_SIGNOFF_ARGS=--record make signoff
THREADS=14`` on that form, stopped during its whole-die DRC step) then
failed ``routing`` and ``drc`` beside that gate:

::

    FAIL  routing      5 of 8 items passed, 1778 s
            fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _09849_ and net9115 at 21.985 77.391 um, _11836_ and net9484 at 44.233 88.155 um, _11847_ and net6189 at 10.194 73.809 um and 6 more
            fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _11836_ and net9484 at 44.235 88.157 um, _11846_ and net6189 at 6.435 81.691 um, _27815_ and net9115 at 18.567 85.255 um and 2 more
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_0_u_scoreboard.g_slot[4].mask_clk and net6359 at 11.413 75.204 um
    FAIL  drc          3 of 5 items passed, 1817 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (44.23, 88.16) in trs, (21.98, 77.39) in trs, (13.57, 79.52) in trs and 5 more; stock blocks have none
            fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (44.23, 88.16) in trs, (18.57, 85.25) in trs, (6.58, 84.04) in trs and 1 more; stock blocks have none
    SIGNOFF FAIL trs (not signed off): 26 passed; failed: routing, drc; open: goals

Each pair holds a net of ``_65260_``'s pins (``net9115``, ``net9308``,
``net6359``, ``_11836_``, ``net6189``). The stage lists 14 nets as routed
again, none of them these, yet ``net9115``'s wires in the ECO's DEF differ
from the flow's: the swapped gate's nets were routed again too, and the
stage's own check did not see the faults. The swap is left out of the
form in the tree, and the setup goal (39.7 ps against 40) stands in
``signoff/pending`` with the hold goal. The other checks of ``signoff-q``
passed, among them ``electrical`` and ``slack`` (setup 41.8 ps, hold
3.8 ps), and its own checks up to the clock checks (skew 55.9 ps at SS and
45.8 ps at FF, insertion 311.9 and 218.8 ps).

The form in the tree
--------------------

The form in the tree is the third without the ``_65260_`` swap. Before
that swap was taken out, the script was rewritten to source
``eco/timing-route-p.tcl`` instead of repeating its edits, and to take the
loads and swap the flavours through two procedures; rerun on a copy of
``route-q``'s build (``eco-q-rerun``), it gave the same DEF as
``signoff-q``'s ECO but for the order of two patches of one net.

``signoff-q2`` is ``signoff run -j 10 --record`` on the form in the tree,
after ``make handoff``. Every check passed but ``goals``: hold at FF is
3.8 ps, a listed miss, and setup at SS is 40.009 ps, so the pending row of
the setup goal, which nothing failed under, was taken out. ``signoff-q3``
is the same run after that, ``signoff run -j 12``, with the same figures::

    SIGNOFF OPEN trs (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The own checks ran one by one on the same database: ``make gatesim`` (both four-state checks and scan pass),
``make check-clocks`` (clk insertion 311.9 ps and skew 55.9 ps at SS,
218.8 ps and 45.8 ps at FF), ``make check-layout``, ``make check-model``
(pass at SS and FF) and ``make breakdown`` (56,342 cells, 2,481 hold
buffers, listed, and 9.932 mW of standard-cell power at TT).
``signoff run --only drc --seed 2`` (``drc-seed2-q``), the draw that was
reported to hold the pin's place, passed on its 62 windows.

Whole-die DRC
-------------

``make check-drc`` (``scripts/drc_full.sh``) runs the flow's deck on the
whole die and ``scripts/own_rules.drc``, the kit's rules that the deck
leaves out (verification, Whole-die DRC). Its own rules on ``route-q``'s
GDS before the timing ECO (``drc-q-base``) found 12,643 markers, and with
the ECO in the tree (``drc-q``) 12,640, of which 6,718 of M1.S.2 and the
others as below. The table gives ``drc-q-base``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Gaps
     - Where
   * - M1.S.2 (25 nm, tip to side)
     - 6,721
     - 18 nm (4,965), 24 nm (1,523), 19 to 23 nm (the rest)
     - the M1 end of the router's ``VIA12`` on a cell's pin, 18 nm from
       another edge of the same pin
   * - M1.S.5 (31 nm, tips of 24 to 36 nm and under 24 nm)
     - 2,959
     - 25 nm (2,430), 20 nm (465), 18 to 30 nm (the rest)
     - the same via ends against the pins' own short edges
   * - M3.S.2 (25 nm, tip to side)
     - 2,963
     - 21 nm, every one
     - the M3 pad, 34 nm tall, of the supply grid's M2-to-M5 via stacks
       under the M5 straps, beside a signal wire on the next track

The deck's part of ``drc-q`` (the flow's deck on M1 to M9 and V1 to V9)
was stopped after 48 minutes in its M3 corner-to-corner rule, before it
ended, so ``route-q`` has no whole-die result of the deck; an earlier run
on all layers of the GDS before the ECO spent over an hour on one
operation of the rules below M1. The kit's cells alone, 1 um apart, give
none of the own rules' gaps. The router holds
the technology LEF's rules, whose spacing on M1 to M3 is 18 nm and whose
end-of-line rules on M2 and M3 ask 18 nm too, so neither the detailed
route nor the ECO stage avoids these gaps. They stand in
``signoff/pending`` as misses with these figures.
