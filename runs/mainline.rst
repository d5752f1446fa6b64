Mainline after release 1.1
==========================

The mainline carries ``CTRL.STEAL_DISABLE`` in its RTL and bench (commit
``7e0e066``), so its function is release 1.1's and synthesis now makes the
logic that 1.1's ECO drew by hand. This record gives the runs that measured
it before its first routed build.

Flow through global route
-------------------------

``grt-i`` is ``make grt THREADS=14`` on a fresh clone of ``7e0e066`` with
``build/`` empty. Its flow inputs are those of head. It took 53 min. Beside
it, ``route-h`` (release 1.0) at the same stage, from its own build's
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-h``
     - ``grt-i``
   * - synthesized cells (``synth_stat.txt``)
     - 51,325
     - 51,501
   * - placed standard cells (detailed placement)
     - 57,883
     - 57,633
   * - setup WNS at SS after placement, ideal clocks
     - +42.9 ps
     - +31.4 ps
   * - hold buffers counted at the tree stage
     - 917
     - 1,128
   * - setup WNS at SS after global-route repair, 100 ps margin
     - +100.4 ps
     - +98.5 ps
   * - hold WNS after global-route repair
     - +14.2 ps
     - +14.1 ps
   * - hold buffers added at global route
     - 146
     - 179
   * - instances at global route
     - 64,343
     - 64,370
   * - standard-cell utilization at global route
     - 38.6%
     - 38.7%
   * - overflow
     - 0 (31.27% usage)
     - 0 (30.47% usage)

The figures are the flow's own (``logs/asap7/trs/base/*.json`` and
``5_1_grt.log``). ``grt-i`` ends 1.9 ps short of the 100 ps setup margin
that the global-route repair aims at, where ``route-h`` reached it.

``make check-tree`` on ``grt-i``'s global routes, against ``route-h``'s
global route ``grt-h-tap`` (run record First routes, route-h):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``grt-h-tap`` insertion, skew
     - ``grt-i`` insertion, skew
   * - SS
     - 349.0 ps, 49.5 ps
     - 361.4 ps, 39.6 ps
   * - FF
     - 252.4 ps, 49.1 ps
     - 255.1 ps, 33.9 ps

::

    figure                       ps    limit  result
    clk insertion delay       361.4      350  FAIL
    clk skew                   39.6       80  PASS
    FAIL clk insertion delay is 361.4 ps, above 350 ps

The check fails at SS on the global routes' estimate, 11.4 ps over the
specification's 350 ps.

The whole tree is later, not one branch: the earliest clk sink arrives at
321.8 ps against ``route-h``'s 299.5 ps, and the mean at 338.9 ps against
318.4 ps. ``make check-tree`` on ``route-h``'s own ``5_1_grt.odb`` read the
same figures as ``grt-h-tap``. The clock paths to the earliest sinks at SS,
from ``report_checks -from <sink>/CLK -format full_clock_expanded`` on each
global route (a scratch session, estimated parasitics as in the check),
show where the time went. In ``grt-i`` the tree builder put a delay buffer
under the first tree buffer and another above a leaf, and the register
tree's chain beside the root has four delay buffers where ``route-h`` has
three:

::

    route-h   clkbuf_0_clk 97.8   clkbuf_1_1_0_clk 122.6   clkbuf_2_2_0_clk 146.1   delaybuf_17_clk 166.7   clkbuf_3_4_0_clk 193.5   clkbuf_leaf_50_clk 219.7
    grt-i     clkbuf_0_clk 104.5  delaybuf_45_clk 126.3    clkbuf_1_1_0_clk 145.8   clkbuf_2_2_0_clk 170.3  clkbuf_3_4_0_clk 200.0   delaybuf_15_clk 228.1   clkbuf_leaf_35_clk 255.9

    route-h   delaybuf_41_clk, delaybuf_42_clk, delaybuf_43_clk, clkbuf_regs_0_clk
    grt-i     delaybuf_46_clk, delaybuf_47_clk, delaybuf_48_clk, delaybuf_49_clk, clkbuf_regs_0_clk

The balance target that those buffers meet is set by the tree's slowest
branch, which this record did not trace. It is the first item for the
next build's clock tree.

``route-h`` read 349.0 ps at this stage and 323.0 ps
once routed and extracted, so the estimate ran 26 ps high there. Whether
``grt-i`` would meet the limit once routed was not measured: the
detailed route was not run. The latest sink is
``u_walker.enq_data[103]``. This is an open item of the next build.

.. image:: grt.png

``runs/grt.png`` and ``runs/grt_congestion.png`` show ``grt-i``'s
``5_1_grt.odb`` (``make pictures-grt``). The congestion map is of the
picture script's own trial global route on that database, with the flow's
layers and reserves, not of the flow's route, which had no overflow.

Routed ECO stage
----------------

``eco-regression`` is ``make eco-regression RELEASE_1_0_DB=...`` with
``route-h``'s ``6_final.odb``. It runs release 1.1's edit script
(``tests/eco/steal_disable.tcl``) on the routed ECO stage of head
(``eco/stage.tcl``), 8 threads. The stage took 744 s and the final steps
530 s. The detailed route counted 145, 11, 11, 11 and 0 violations over its
five passes, as ``eco-c``, the report holds the same lines as ``eco-c``'s,
and the comparison printed::

    ECO REGRESSION PASS, build/trs/results/asap7/trs/eco-regression/6_final.def equals the recorded layout

``scripts/eco_compare.sh`` was seen to fail on a copy of ``eco-c``'s DEF
with one name changed, on a missing DEF and on a record without a hash.

Function at head
----------------

``head-fn1`` is ``signoff run signoff/trs.toml -j 3 --only
lock,design,bench,coverage,mutants`` on ``7e0e066``, before the correction
of ``full_words_every_port`` (run record Completion ready at idle ports):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, walk 4,092 cycles, access 6 cycles
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 28 of 30 (93.3%), 18 of 20 in control (90%)

The four survivors are those of the 1.0 and 1.1 draws, and each is
recorded with its reason in the verification document (Mutants):
``engine_upper[24]`` stuck at 1 for tag 0, queue 7's write gate enable held
high, the walker's ``~scene_end`` stuck at 0, and port 8's in-flight bits
alone not reset.

``ci-i`` is a CI dry run of ``048e07f``, after the correction, in a fresh
clone with an empty ``HOME`` (``bash .ci/run``): flow through global
placement 1,333 s, function 820 s, placed checks, floorplan and
``signoff run --early`` passed, 5 passed and 0 failed in 24 min. Its
function step gave bench 16 of 16, coverage 599 of 599 lines and 185 of
185 branches, and mutants 28 of 30, 17 of 20 in control. The draw set
aside a different mutant and left five survivors, the four above and slot
5's ``filled`` stuck at 1, also of the 1.0 draws and recorded as
equivalent at the ports::

    mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
