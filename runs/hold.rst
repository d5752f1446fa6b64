Hold buffers by class
=====================

``route-b`` carries 7,558 hold buffers, 12.0% of its 63,019 standard cells.
The repair after the clock tree put in 7,040 of them (HB4xp67) and the repair
at global route 518 (BUFx2). ``route-d``, on the tree of ``cts2-f2``, carries
6,265 (5,980 and 285), 10.1% of its 62,151 cells. We sorted both sets by the
kind of path that each buffer serves, to see which part of the design pays
for hold and why.

``scripts/hold_classes.tcl`` follows each buffer forward through the hold
buffers after it, and on through any gates, to the timing endpoints behind
it. It takes the worst hold path at FF through the end of that chain, on the
flow's global-route estimate, and files the buffer under the class of that
path:

- scan shift, ending on a scan flop's SI pin
- macro input, ending on a pin of a queue macro (``fakeregfile_128x64``) or
  a scoreboard macro (``fakeram7_256x32``)
- input port, starting at a port
- functional, from a flop to a flop or a clock gate
- output port

A buffer that serves paths of several classes counts once, under its worst
path. The runs were:

::

    TRS_DB=build/trs/results/asap7/trs/base/6_final.odb \
      openroad -no_init -exit -threads 1 scripts/hold_classes.tcl
    TRS_DB=build/rund/trs/results/asap7/trs/base/5_1_grt.odb \
      openroad -no_init -exit -threads 1 scripts/hold_classes.tcl

Skew below is the capture clock's late arrival less the launch clock's early
arrival on each buffered endpoint's worst path, at FF on the estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - ``route-b`` buffers
     - Endpoints
     - Skew mean (ps)
     - ``route-d`` buffers
     - Endpoints
     - Skew mean (ps)
   * - macro input
     - 3,965 (52.5%)
     - 1,307
     - 79.3
     - 1,971 (31.5%)
     - 1,281
     - 30.5
   * - scan shift
     - 2,917 (38.6%)
     - 2,770
     - 33.6
     - 3,526 (56.3%)
     - 3,491
     - 30.7
   * - functional
     - 317 (4.2%)
     - 271
     - 42.8
     - 325 (5.2%)
     - 323
     - 34.0
   * - input port
     - 303 (4.0%)
     - 281
     - 24.4
     - 443 (7.1%)
     - 356
     - 33.1
   * - output port
     - 56 (0.7%)
     - 56
     - not computed
     - 0
     - 0
     -
   * - all
     - 7,558
     - 4,685
     -
     - 6,265
     - 5,451
     -

Macro inputs
------------

In ``route-b`` the macro class is the largest. 3,455 of its 3,965 buffers sit
on the write data of the 16 queue macros (``wdata_in``), about 3.4 a pin.
Their read and write addresses take 217 and 214, and the four scoreboard
macros 58. The write data is launched by the queues' ``write_word``
registers, which hang on the early gated trees of ``u_write_gate``, while
the macros' clock comes late:

::

    Macro inputs: 1307 endpoints, launch flops' early clock 168.6 to 219.4 ps (mean 188.5),
    macro clock late 234.3 to 282.2 ps (mean 267.8), hold time 50.0 to 50.0 ps

The macros' typical view also asks for 50 ps of hold at every corner, so
with the 20 ps of uncertainty and margin a pin needs about 150 ps of data
path. The repair gave each pin three HB4xp67 cells on average. The tree of ``route-d`` brings the macros' clock forward to
218.9 to 236.5 ps against 185.4 to 200.5 ps at the launching registers. That
cuts the skew to 30.5 ps and the class to 1,971 buffers, 1.5 a pin, of which
1,599 are still on ``wdata_in``. What is left comes mostly from the 50 ps
hold time. Clocking the queue macros a little ahead of their write-data
registers would remove most of the rest, if the write path's setup slack
allows it. We have not measured that slack or tried the change.

Scan shift
----------

``flow/scan_stitch.tcl`` orders each chain by location, so consecutive flops
are close (1.9 um apart on average on the buffered links of ``route-b``).
The order takes no account of the clock, and neighbouring flops often hang
on different clock trees, the ungated tree or one of the 199 clock gates'.
No link whose two flops share a leaf buffer needed a buffer. Links across
two trees took almost all of them:

.. list-table::
   :header-rows: 1

   * - Flops of a shift link
     - ``route-b`` links
     - With buffers
     - Buffers
     - ``route-d`` links
     - With buffers
     - Buffers
   * - on one leaf buffer
     - 4,258
     - 0
     - 0
     - 4,118
     - 0
     - 0
   * - on two leaves of one tree
     - 2,344
     - 198
     - 198
     - 2,415
     - 462
     - 465
   * - on the ungated tree and a gated one
     - 1,047
     - 816
     - 997
     - 1,058
     - 989
     - 1,021
   * - on two gated trees
     - 2,729
     - 1,902
     - 1,986
     - 2,788
     - 2,198
     - 2,199

A shift path is one clock-to-output and a short wire, so it covers the
hold time and the 20 ps of uncertainty and margin only where the two clocks
agree. The buffered links see 33.6 ps of skew on average in ``route-b``
(90th percentile 46.6 ps) and 30.7 ps in ``route-d`` (36.1 ps). The balanced
tree of ``route-d`` narrowed the spread, but most links still fall between
20 and 40 ps, where one buffer is needed. On its placement and chains the
class grew from 2,917 to 3,526 buffers, 465 of them within one tree against
198 in ``route-b``.
If each chain kept its flops but took them tree by tree, 590 links would
cross trees in ``route-b`` and 624 in ``route-d``, against 3,776 and 3,846
now. That could save most of the 2,983 buffers on cross-tree links in
``route-b`` and the 3,220 in ``route-d``. The clock gates are in the netlist
when the chains are stitched, after global placement, so the grouping can be
done there. The chains would still need to meet the 600-flop limit and end
near the west edge. This has not been tried.

Functional paths and ports
--------------------------

The functional class is small in both runs. In ``route-b`` it is led by
paths inside ``u_walker`` (91 buffers), from ``u_xbar`` to the queues of
``g_core[1]``, ``g_core[7]`` and ``g_core[14]`` (122), from ``u_complete``
to ``u_scoreboard`` (29) and from ``u_intake`` to ``u_ring`` (29). In
``route-d`` the crossbar's paths to the queues take 232 of the 325.

Input ports have a minimum input delay of 0 against the reference register
that ``at_mean_arrival`` picks, and the registers that capture them come
24.4 ps later on average in ``route-b`` and 33.1 ps in ``route-d``. Of the
303 buffers in ``route-b``, 140 are on ``complete_data`` and 99 on
``scene_data``.

What this leaves
----------------

Every figure here rests on the flow's global-route estimate at FF. On
``route-b``'s 500 worst hold endpoints the estimate's slack was 6.4 ps above
that of the flow's extraction on average (``scripts/timing_gap.tcl``), so
the classes and skews would change little once extracted, but we did not
rerun the classes on extracted parasitics. ``route-d`` has not been routed.
Neither fix above has been tried, and the setup slack of the queue macros'
write path was not measured.

route-e
-------

``route-e`` stitches each chain's flops gate by gate (``flow/scan_stitch.tcl``),
has the clock tree of ``f1`` and repairs hold to 15 ps instead of 10 ps
(run record Global-route estimate against extraction). On its
``5_1_grt.odb``:

::

    5_1_grt.odb: 6807 hold buffers among 62564 standard cells (10.9%)

    class           buffers  share  endpoints  buffers/end  skew mean   skew p90  distance mean
    scan shift         4582  67.3%       4576         1.00       24.6       25.8         2.2 um
    functional          272   4.0%        272         1.00       25.4       27.7         4.6 um
    input port          444   6.5%        369         1.20       27.2       34.7              -
    macro input        1509  22.2%       1248         1.21       21.7       26.5        15.7 um

    Scan shift links between flops by clock branch
      branch                  links   with buffers  buffers
      one leaf                 5964           2233     2237
      one tree                 3648           2045     2053
      gated and ungated         391            306      309
      two gates                 374            245      245

Links between clock branches fell from 3,846 in ``route-d`` to 765, and
the macro inputs from 1,971 buffers to 1,509. The scan class still grew,
from 3,526 to 4,582, because the larger margin now reaches links inside one
leaf or one tree, which carry about 25 ps of skew at FF and needed no buffer
at 10 ps: 4,290 of the 4,582 buffers sit on such links. The margin was set
for the worst functional endpoints, and a shift path, which sign-off times
at 100 MHz, needs none of it. A hold margin that applies to functional
paths alone is the next step for this class.

Scan shift paths at a margin of their own (``grt-hold``, ``grt-hold8``)
-----------------------------------------------------------------------

The hold repair after the tree now runs twice. The first pass repairs
every path to a small margin for the scan shift paths
(``TRS_SHIFT_HOLD_MARGIN``). The second holds the scan flops' SI inputs out
by a temporary ``set_false_path -hold`` and repairs the rest to the full
15 ps, and the exception is then taken off. The repair after global
routing does the same (``flow/pre_global_route.tcl``,
``flow/post_global_route.tcl``), and so does the routed ECO. The exception
lives only inside those repairs; no SDC that the flow writes or that
sign-off reads has it.

Both runs start from ``route-e``'s ``3_place.odb`` with the flow of
``grt-stray`` (stray clock sinks moved, 12% reserve) and run the tree and
global-route stages (``make do-cts do-5_1_grt``, 12 threads). ``grt-hold``
used 5 ps for the shift paths, ``grt-hold8`` 8 ps, which is ``route-b``'s
mean loss of 6.4 ps from the estimate to extraction over its 500 worst hold
endpoints and a little more (run record Global-route estimate against
extraction). Hold at FF was read on each global-route database with the
flow's libraries, ``func.sdc`` (``scan_en`` held at 0; the SI checks stay,
since the SDFH hold arc without a condition stays) and ``shift.sdc``, on
the global-route estimate (a scratch script; OpenSTA leaves the registers
behind a clock gate whose SE is held at 1 untimed in shift mode, so the
func run is the one that times every SI pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-stray``, 15 ps for all
     - ``grt-hold``, 5 ps for shift
     - ``grt-hold8``, 8 ps for shift
   * - hold buffers after the tree (first pass, second pass)
     - 6,537
     - 3,110 (1,823, 1,287)
     - 3,199 (2,106, 1,093)
   * - hold buffers at global route (full margin, shift margin)
     - 257
     - 119 (102, 17)
     - 120 (93, 27)
   * - standard cells at global route
     - 67,313
     - 63,734
     - 63,813
   * - overflow at 12% on M4 to M7
     - 0
     - 0
     - 0
   * - setup WNS at SS, flow's estimate with the 100 ps margin
     - +100.6 ps
     - +100.5 ps
     - +90.1 ps
   * - hold WNS at FF in the flow's report (SI held out)
     - +14.8 ps
     - +15.0 ps
     - +15.0 ps
   * - hold WNS at FF, ``func.sdc``, every SI pin timed
     - not read
     - +2.1 ps (``u_reset_apb.first_stage``, SI)
     - +4.5 ps (``u_scoreboard.g_tag[0].stored_mask[24]``, SI)
   * - hold WNS at FF, ``shift.sdc`` (2,175 SI pins timed)
     - not read
     - +5.5 ps
     - +8.1 ps

``route-e`` itself, read the same way, has +15.0 ps in func and +15.1 ps in
shift. ``scripts/hold_classes.tcl`` on ``grt-hold8``'s ``5_1_grt.odb``:

::

    class           buffers  share  endpoints  buffers/end  skew mean   skew p90  distance mean
    scan shift          383  11.5%        383         1.00       26.4       32.3         3.6 um
    functional          272   8.2%        272         1.00       25.5       28.2         4.5 um
    input port          423  12.7%        359         1.18       25.6       32.9              -
    macro input        2241  67.5%       1248         1.80       22.2       27.0        15.6 um

The scan class falls from 4,582 buffers to 383. The macro inputs rose from
1,509 to 2,241 buffers on the same 1,248 endpoints, 1.80 a pin against
1.21. A third scratch run, ``grt-hold8b``, ran the two passes after the
tree the other way round (functional paths first with the SI pins held
out, then the SI pins alone, as the global-route stage does): 3,252 buffers
after the tree, 3,403 in all, 2,255 of them on macro inputs, and +7.8 ps
of hold at FF in func with every SI pin timed. So the order of the passes
is not what raised the macro class, and the flow keeps the order of
``grt-hold8``, which needed fewer buffers. Why the macro class rose was not
found. One reading was that a buffer on a register output that feeds both
a queue macro's data pin and the next flop's SI pin counted as scan before
and counts as macro now. A scratch script that follows each hold buffer
through the hold buffers behind it to the pins at the chain's end does not
bear that out. On ``grt-stray``'s ``5_1_grt.odb`` (15 ps for every path)
905 buffers end on macro pins alone, 3,892 on SI pins alone, 956 on SI and
other pins and 1,041 on other pins (6,794 in all); on ``grt-hold8``'s, 229
end on macro pins, 357 on SI pins, 66 on SI and other pins and 2,667 on
other pins (3,319), and no buffer ends on both a macro pin and an SI pin in
either. So ``grt-hold8`` buffers the macro paths further upstream, ahead of
logic or of other buffers, rather than at the macro pins; the script does
not say why the repair chose that. The 10 ps lower setup slack of ``grt-hold8`` in the flow's report is not
on a path that sign-off times at 800 MHz: the flow's SDC leaves ``scan_en``
free, so it also times shift paths at the functional clock. With
``func.sdc`` as sign-off reads it (``scan_en`` held at 0), the same scratch
script read setup at SS on the global-route estimate as +104.1 ps for
``grt-hold8`` and +100.7 ps for ``grt-stray``. Still open: whether the shift
paths keep their hold slack once extracted (sign-off times them in
``shift`` mode, registers behind the clock gates included). Neither run was
routed in detail.

route-f at global route
-----------------------

``route-f`` is the flow of ``d097367`` (``grt-hold8``'s flow with each
``scan_out`` buffer at its pin) built by ``make signoff`` from a clean
checkout (``route.rst`` has the run). Its global route has 3,329 hold
buffers: 2,154 and 946 after the tree, 197 and 32 at global route.
``scripts/hold_classes.tcl`` on its ``5_1_grt.odb``:

::

    5_1_grt.odb: 3329 hold buffers among 59144 standard cells (5.6%)

    class           buffers  share  endpoints  buffers/end  skew mean   skew p90  distance mean
    scan shift          383  11.5%        382         1.00       25.5       32.6         3.5 um
    functional          441  13.2%        407         1.08       27.6       33.2         5.4 um
    input port          380  11.4%        317         1.20       21.5       26.7              -
    macro input        2125  63.8%       1252         1.70       20.2       27.3        15.7 um

    Macro inputs: 1252 endpoints, launch flops' early clock 141.7 to 157.9 ps (mean 148.7),
    macro clock late 162.9 to 173.6 ps (mean 168.9), hold time 50.0 to 50.0 ps
    Macro input buffers by macro and pin
      fakeregfile_128x64 wdata_in                1757
      fakeregfile_128x64 waddr_in                 182
      fakeregfile_128x64 raddr_in                 181
      fakeregfile_128x64 wen_in                     5

So the macro class is now two thirds of the hold buffers, all of them on
the queue macros, and most on their write data. Each queue macro input
needs some 85 ps from its launching flop's clock at FF: the macro's 50 ps
hold time, the 20 ps by which its clock comes after the launching flop's,
and the 15 ps margin. The scoreboard macros need none.

A scratch script timed the queue macros' pins on the same database
(``func.sdc``, global-route estimate, worst of each set):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - into the queue macros (1,280 endpoints)
     - +566.4 ps
     - +76.6 ps
     - +847.4 ps
     - +15.1 ps
   * - from the queue macros' read data (1,024 endpoints)
     - +906.4 ps
     - +144.1 ps
     - +935.1 ps
     - +156.3 ps

Both sides of the queue macros have hundreds of picoseconds of setup slack,
and their read paths have some 150 ps of hold slack. A queue macro clock
that comes earlier than its registers' would move hold slack from the read
side to the write side, where it is needed, at a cost of setup that these
paths can bear. The limit is the skew target: at SS the flops' clocks span
257.5 to 291.5 ps on the same estimate (``make check-tree``), so the macro
clocks could come at most some 45 ps before the earliest flop. That would
take about half the delay off each write input, but has not been tried.

Queue macro clocks ahead of their registers (``grt-lead40``)
------------------------------------------------------------

A scratch run, ``grt-lead40``, ran the tree and global-route stages
(``make do-cts do-5_1_grt``, one thread) from ``route-f``'s ``3_place.odb``
with a change to ``flow/macro_clocks.tcl`` that is not committed: the
balancing brought each queue macro's clock driver to 40 ps before the
latest sink instead of up to it, and left the scoreboard macros as they
were. Figures on its ``5_1_grt.odb``, against ``route-f``'s:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-f``
     - ``grt-lead40``
   * - hold buffers (after the tree, at global route)
     - 3,329 (3,100, 229)
     - 2,888 (2,674, 214)
   * - macro input class, buffers per endpoint
     - 2,125, 1.70
     - 1,642, 1.34
   * - write data buffers
     - 1,757
     - 1,360
   * - standard cells at global route
     - 63,896
     - 63,422
   * - clk insertion and skew at SS, all sinks (``check_clocks.tcl``)
     - 291.5 ps, 34.0 ps
     - 292.2 ps, 70.3 ps
   * - macro clock pins at SS, earliest to latest
     - 262.6 to 279.7 ps
     - 221.9 to 282.2 ps
   * - clk insertion and skew at FF, all sinks
     - 184.1 ps, 22.0 ps
     - 185.0 ps, 43.1 ps
   * - overflow at 12%, setup WNS at SS, hold WNS at FF (flow's report)
     - 0, +103.2 ps, +10.1 ps
     - 0, +100.4 ps, +15.0 ps

The lead took 441 hold buffers away, 13% of them, but doubled the skew at
both corners, to 70.3 ps at SS against the target of 80 ps, on an estimate
that ``route-b``'s routed tree exceeded. Not every queue macro came
earlier: the balancing only adds delay, so a macro driver whose feeding net
already arrives late stays late (latest macro pin 282.2 ps). The change is
not taken into the flow. A macro driver fed from an earlier tree net,
chosen for the lead, would give the same saving more evenly; neither that
nor a smaller lead has been tried.
