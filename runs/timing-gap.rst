Global-route estimate against extraction
========================================

``route-b`` had -2.8 ps of setup and +9.7 ps of hold at global route, and
after extraction missed setup by 91.9 ps and hold by 5.9 ps
(``signoff-b-full``). We compared, endpoint by endpoint, the slack that the
flow's global-route estimate gives on ``route-b``'s ``5_1_grt.odb`` with
sign-off's slack on the routed layout, and with the flow's own extraction
(``6_final.odb`` and ``6_final.spef``). Each source and corner was timed in
a session of its own, and the tables are compared by
``scripts/timing_gap.tcl``:

::

    export TRS_RESULTS=build/trs/results/asap7/trs/base TRS_SIGNOFF=build/signoff/full TRS_GAP_OUT=build/gap
    TRS_GAP_STEP=estimate  TRS_CORNER=slow openroad -no_init -exit -threads 1 scripts/timing_gap.tcl
    TRS_GAP_STEP=estimate  TRS_CORNER=fast openroad -no_init -exit -threads 1 scripts/timing_gap.tcl
    TRS_GAP_STEP=extracted TRS_CORNER=slow openroad -no_init -exit -threads 1 scripts/timing_gap.tcl
    TRS_GAP_STEP=extracted TRS_CORNER=fast openroad -no_init -exit -threads 1 scripts/timing_gap.tcl
    TRS_GAP_STEP=summary tclsh scripts/timing_gap.tcl

The script stops on a missing table or database, on a sign-off line that it
cannot parse, and on a database without global-route guides. It was seen to
fail on each of those. The estimate reproduces the flow's own figures
(setup -2.80 ps, hold +9.72 ps).

.. list-table:: Estimate less sign-off over the 500 worst endpoints (ps)
   :header-rows: 1

   * - Check
     - Mean
     - 90th percentile
     - 99th percentile
     - Worst
   * - setup, SS
     - 79.0
     - 96.3
     - 111.0
     - 111.8
   * - hold, FF, worse of func and shift
     - 8.5
     - 14.1
     - 20.1
     - 37.2
   * - hold, FF, flow's extraction less sign-off
     - 2.1
     - 7.4
     - 7.4
     - 7.4

The flow's extraction equals sign-off's: its SPEF is the same apart from the
date, and setup agrees to 0.0 ps. The 7.4 ps of hold on the 144 port inputs
is the choice of reference register for the mean clock arrival
(``write_word[41]`` in the flow's session, ``u_ring.g_tag[3].stored_end[0]``
in sign-off's).

All 500 worst setup endpoints are in ``u_scoreboard`` (41 slot clock-gate
enables and 459 flop inputs). The gap is in the data path, not the clock:
cells add 45.4 ps and wires 47.4 ps on average. Over the 20 worst paths, wire
delay grows from 713 to 997 ps and cell delay from 5,769 to 6,094 ps. The 80
nets on those paths carry 512 fF extracted against 429 fF estimated, 63% of
it coupling in the dense slot logic. Design-wide the estimate is right on
average (113.4 against 111.8 pF), with long nets low by 6 to 17% and short
ones high. Layer resistance is not the cause: with M4 to M7 set to the
extracted resistance the mean gap only fell to 70.5 ps. The clock helps the
estimate slightly, since the launching ``merge_bit`` registers are 14.6 ps
late there.

Margins
-------

From these figures the flow repairs setup after global routing to 100 ps,
the 90th percentile of the gap (``flow/global_route.tcl``), and hold to
15 ps at every repair, just above its 90th percentile (``flow/config.mk``).
A 20 ps hold margin would cover 494 of the 500 endpoints, but 6,729
endpoints sit between 10 and 20 ps at FF on ``route-b``'s estimate, so the
rest is left to the routed ECO. 293 endpoints of ``route-b``'s estimate lie
below 100 ps of setup slack, 83 of them ``scan_en`` paths that the flow
times and sign-off holds by case analysis.

Not done here: the same comparison on a run with the reworked floorplan,
whose slot logic is less crowded.
