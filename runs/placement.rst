First placement
===============

``place-2`` is ``make place`` at commit ``7201337`` in ``build/trs``, eight
threads, 16 minutes from synthesis to detailed placement. The outline came
out at 219.5 x 137.2 um from 7,828 um2 of cells at their scan size and
5,899 um2 of macros at 48%::

    Cell area 7828 um2 with scan flops, macro area 5899 um2, core 28597 um2 at 48%
    Die 0 0 219.456 137.160, core 1.080 1.080 218.376 136.080

Timing at the slow corner after detailed placement, with scan flops, clock
gates, derates and uncertainty in and ideal clocks, from
``3_5_place_dp.json``::

    detailedplace__timing__setup__ws: 73.4911
    detailedplace__timing__setup__tns: 0
    detailedplace__timing__hold__ws: -16.5029
    detailedplace__design__instance__utilization: 0.476278

The worst paths start at the core reset synchronizer's output, which gates
``complete_ready`` and ``dispatch_valid`` at the far ports within the 625 ps
output budget (+73.5 ps and +80.3 ps). The worst internal paths are in the
walker (+167 ps) and in the scoreboard's slot compare (+192 ps). The
queue, crossbar and steal paths have more than 450 ps in hand at a window
of 4. Hold is not repaired before the clock tree.

A trial global route on the placed database (``make pictures``) has no
overflow and uses 28.2% of the tracks::

    Total          3779556       1066030           28.21%             0 /  0 /  0

The congestion map (``congestion.png``) shows one hot region in the west of
the middle band, where the walker's write spine to all 16 queues and the
completion lanes from all 16 ports meet the scoreboard block.

Density
-------

``place-d50`` tried a placement density of 0.50 instead of 0.60, to spread
that region. It lengthened the wires instead, and its trial global route
overflowed::

    Total          3780164       1221078           32.30%             4 /  0 / 36

So the density stays at 0.60.

Open
----

The ``test_mode`` and ``scan_en`` nets reach every clock gate and scan flop
and break the slew limit after placement (up to 1.95 ns on a clock gate's
test enable). They are held constant by case analysis in functional timing,
and buffered trees for them come with the clock tree stage. DRC was not run.
