Cells, area and power of route-h
================================

``route-h`` is release 1.0's routed block, and ``signoff-h-full`` its
sign-off run (run records First routes, route-h, and Sign-off on
route-h). We sorted its 59,700 standard cells by class, by unit and by the flow stage that added
them, with the area of each cell's master and the power that sign-off's
power check computed for it at TT on the sustained workload's activity.
Release 1.1 (``eco-c``) is the same block with 17 cells added, so every
figure below holds for it within those cells.

Release 1.2 against release 1.0
-------------------------------

The record's title names route-h, which the sections after this one
break down. ``make breakdown`` on release 1.2's routed block (``route-n`` with its
timing ECO, variant ``eco``) and its sign-off run ``signoff-n``, which
``make signoff`` ran as its last step (``build/breakdown/tables.rst``),
against the tables of ``route-h`` and ``signoff-h-full`` below. Power is
sign-off's at TT on the sustained workload; the macros' part rests on the
kit's typical views and is an estimate.

.. list-table:: Release 1.2 (route-n, signoff-n) against release 1.0 (route-h, signoff-h-full)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
     - Change
   * - standard cells
     - 59,700
     - 56,415
     - -3,285
   * - standard-cell area (um2)
     - 8,926.6
     - 8,689.8
     - -236.8
   * - hold buffers (scan link, macro input, functional)
     - 3,818 (495, 2,214, 1,109)
     - 2,503 (465, 1,250, 788)
     - -1,315
   * - tie cells
     - 1,024
     - 16
     - -1,008
   * - tree builder dummy loads
     - 916
     - 0
     - -916
   * - tree builder buffers, balance chains, macro drivers
     - 1,516, 252, 20
     - 1,505, 287, 0
     - +4; the 20 macro drivers gave way to the 36 macro gates
   * - clock gates
     - 199
     - 236 (199, the spine gate's twin and 36 macro gates)
     - +37
   * - power at TT, total (mW)
     - 150.080
     - 77.401
     - -72.679
   * - macros by their Liberty views (mW)
     - 80.124
     - 11.323
     - -68.801
   * - macros' stated power (``power.macro_mw``, mW)
     - 56.000
     - 56.000
     - 0
   * - standard cells (mW)
     - 13.957
     - 10.078
     - -3.879
   * - of which the clock network (mW)
     - 7.527
     - 4.734
     - -2.793
   * - of which the registers (mW)
     - 4.741
     - 3.668
     - -1.073

The macro clock gates took 68.8 mW off the macros' Liberty power, against
the 77.5 mW of clock-pin energy estimated for all 36 pins, since the gates
still open on every access. In the clock network the tree builder's
buffers fell from 6.187 to 4.131 mW, and the dummy loads (0.226 mW) and
macro drivers (0.493 mW) are gone; the registers fell from 4.741 to
3.668 mW. The hold buffers
fell by 1,315, mostly on the queue macros' write data, and the ties by
1,008. The goals of at most 2,000 hold buffers and 56,000 cells are still
missed (``signoff/pending``, rows ``hold_buffers`` and ``placed_cells``);
``make breakdown BREAKDOWN_ARGS=--goals`` reports them as listed:

::

    GOAL hold buffers 2,503, at most 2,000 LISTED (signoff/pending: ...)
    GOAL standard-cell power at TT (mW) 10.078, at most 13.0 PASS

Method
------

``scripts/breakdown.tcl`` reads the routed database and the flow's stage
databases and writes one row a standard cell (fill, decap and tap cells
left out). ``scripts/breakdown.py`` joins those rows to sign-off's power
table (``power/instances.tsv``), its clock and register groups
(``power/clocks.log``) and its ``report.json``. ``make breakdown`` runs
both on ``build/`` and writes the tables to ``build/breakdown/tables.rst``.
By hand, from the repository's root:

::

    TRS_RESULTS=build/trs/results/asap7/trs/base TRS_CELL_TABLE=build/breakdown/cells.tsv \
      openroad -no_init -exit -threads 2 scripts/breakdown.tcl
    python3 scripts/breakdown.py build/breakdown/cells.tsv build/signoff/full

The Tcl step took 25 s. A cell's class comes from its master and its name.
Synthesis names its cells ``_N_`` or after their register, the resizer
names what it adds ``input``, ``output``, ``place``, ``wire``,
``load_slew`` and ``hold`` with a number, and the tree builder and
``flow/macro_clocks.tcl`` name theirs ``clkbuf``, ``delaybuf``,
``clkload``, ``clkbuf_root_clk``, ``clkbuf_macro`` and
``clkbuf_balance``. No other prefix occurs, and no antenna diode was
placed (the kit has none). The stage is the first database, from
``1_synth.odb`` to ``6_final.odb``, that holds the cell's name. In the
tables, clock tree means ``4_1_tree.odb`` (the finished tree before timing
repair) and after the tree ``4_cts.odb``. A hold
buffer is followed through the hold buffers and gates behind it to the
flop, macro and port pins that end its paths. It counts as a macro input
if any of those pins is on a macro, as a scan link if all are SI pins, and
as functional otherwise.

A cell whose name carries a unit's instance (``u_scoreboard.``,
``g_core[3].u_queue.``) belongs to that unit. Every other cell, the
synthesized ``_N_`` logic and whatever the flow added, takes the unit of
the cells and output ports that it drives, resolved the same way, when
they all agree, and counts as shared when they do not. A dummy load,
which drives nothing, takes its driver's unit. The parts below a unit are
its generate blocks (``u_scoreboard.g_slot`` holds all 32 slots), and
``u_scoreboard.*`` holds cells that drive several parts of the
scoreboard.

Tables made by ``python3 scripts/breakdown.py build/breakdown/cells.tsv build/signoff/full`` from the cell table of ``scripts/breakdown.tcl``.

Cells and area by class
-----------------------

.. list-table:: Standard cells by class (route-h database, power from signoff-h-full at TT)
   :header-rows: 1

   * - Class
     - Cells
     - First in the database of
     - Area (um2)
     - Area (%)
     - Power (mW)
   * - logic from synthesis
     - 35,449
     - synthesis 35,449
     - 3,633.4
     - 40.7
     - 1.068
   * - logic from synthesis, resized since
     - 58
     - synthesis 58
     - 4.3
     - 0.0
     - 0.015
   * - flops, scan
     - 10,403
     - synthesis 10,403
     - 3,803.5
     - 42.6
     - 4.741
   * - flops, plain
     - 0
     - none
     - 0.0
     - 0.0
     - 0.000
   * - clock gates
     - 199
     - synthesis 199
     - 52.2
     - 0.6
     - 0.182
   * - input port buffers
     - 391
     - global placement 391
     - 28.5
     - 0.3
     - 0.007
   * - output port buffers
     - 1,117
     - global placement 1,117
     - 81.4
     - 0.9
     - 0.028
   * - placement repair buffers (place)
     - 4,154
     - global placement 4,154
     - 350.8
     - 3.9
     - 0.523
   * - wire and slew repair buffers (wire, load_slew)
     - 107
     - global placement 24, placement repair 5, after the tree 22, global route 56
     - 18.6
     - 0.2
     - 0.005
   * - hold buffers, scan link
     - 495
     - after the tree 334, global route 161
     - 45.8
     - 0.5
     - 0.010
   * - hold buffers, macro input
     - 2,214
     - after the tree 2,074, global route 140
     - 221.9
     - 2.5
     - 0.017
   * - hold buffers, functional
     - 1,109
     - after the tree 617, global route 492
     - 98.8
     - 1.1
     - 0.015
   * - tree builder buffers (clkbuf, delaybuf)
     - 1,516
     - clock tree 1,516
     - 397.9
     - 4.5
     - 6.187
   * - tree builder dummy loads (clkload)
     - 916
     - clock tree 916
     - 84.8
     - 1.0
     - 0.226
   * - balance chains (clkbuf_balance)
     - 252
     - clock tree 252
     - 29.4
     - 0.3
     - 0.422
   * - macro clock drivers (clkbuf_macro)
     - 20
     - clock tree 20
     - 6.4
     - 0.1
     - 0.493
   * - root buffer (clkbuf_root_clk)
     - 1
     - clock tree 1
     - 0.3
     - 0.0
     - 0.016
   * - scan enable inverters
     - 227
     - floorplan 227
     - 20.1
     - 0.2
     - 0.001
   * - scan port buffers
     - 48
     - global placement 48
     - 3.5
     - 0.0
     - 0.000
   * - tie cells
     - 1,024
     - floorplan 1,024
     - 44.8
     - 0.5
     - 0.000
   * - all standard cells
     - 59,700
     - 
     - 8,926.6
     - 100.0
     - 13.957

The 59,700 cells and 8,926.6 um2 equal sign-off's ``placed_cells`` and
``cell_area_um2``. Synthesis gave 46,109 of them (logic, flops and clock
gates), which is sign-off's own count without buffers and ties, and the
flow added the other 13,591:

::

    cells    46109 cells (at most 1.44e+05), buffers and ties aside; 96000 planned

Timing-driven global placement first removed the 5,194 buffers that
synthesis had put in and buffered the ports, and its repair then added the
``place`` buffers (``3_3_place_gp.log``):

::

    [INFO RSZ-0026] Removed 5194 buffers.
    [INFO RSZ-0027] Inserted 415 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1124 BUFx2_ASAP7_75t_L output buffers.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 187.281 um^2 (+2.23%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 188.894 um^2 (+2.00%)

The hold buffers by stage agree with the detailed placer's cell totals but
not with the resizer's last count. After the tree the two passes report
2,108 and 917 buffers, the 3,025 ``hold`` names new in ``4_cts.odb``. At
global route the repair of the scan shift paths reports 146, while the
total rose by 161 and 161 new ``hold`` names are in ``5_1_grt.odb``:

::

    [INFO RSZ-0032] Inserted 632 hold buffers.
    Total cells:                   59539
    [INFO RSZ-0032] Inserted 146 hold buffers.
    Total cells:                   59700

.. list-table:: Hold buffers by the pins that end their paths (route-h database)
   :header-rows: 1

   * - Class
     - Buffers
     - Pins (cell/pin, or pin names)
   * - macro input
     - 2,214
     - fakeregfile_128x64/wdata_in 1,795, fakeregfile_128x64/waddr_in 195, fakeregfile_128x64/raddr_in 191, fakeram7_256x32/addr_in 21, fakeram7_256x32/ce_in 6, fakeregfile_128x64/wen_in 5, fakeram7_256x32/we_in 1
   * - functional
     - 1,109
     - D 1,078, D and ENA 28, D and SI 3
   * - scan link
     - 495
     - SI 495

Cells by unit
-------------

.. list-table:: Standard cells by unit (route-h database, power from signoff-h-full at TT)
   :header-rows: 1

   * - Unit
     - Logic
     - Flops
     - Clock gates
     - Flow buffers
     - Clock tree
     - Cells
     - Area (um2)
     - Power (mW)
   * - intake
     - 460
     - 114
     - 1
     - 252
     - 17
     - 844
     - 120.2
     - 0.070
   * - walker
     - 1,827
     - 474
     - 3
     - 153
     - 41
     - 2,498
     - 383.1
     - 0.822
   * - scoreboard
     - 15,722
     - 2,625
     - 77
     - 2,935
     - 640
     - 21,999
     - 3,216.4
     - 5.629
   * - queues
     - 4,589
     - 1,584
     - 16
     - 3,715
     - 396
     - 10,300
     - 1,340.7
     - 2.254
   * - ports
     - 5,431
     - 2,208
     - 32
     - 1,851
     - 524
     - 10,046
     - 1,417.0
     - 0.687
   * - steal
     - 384
     - 96
     - 0
     - 9
     - 0
     - 489
     - 72.2
     - 0.122
   * - crossbar
     - 3,218
     - 2,144
     - 32
     - 680
     - 546
     - 6,620
     - 1,344.8
     - 1.064
   * - completion
     - 1,683
     - 725
     - 32
     - 686
     - 156
     - 3,282
     - 535.6
     - 0.796
   * - ring
     - 257
     - 140
     - 4
     - 66
     - 41
     - 508
     - 86.3
     - 0.030
   * - registers
     - 1,284
     - 275
     - 2
     - 209
     - 29
     - 1,799
     - 253.6
     - 0.317
   * - reset and sync
     - 8
     - 12
     - 0
     - 6
     - 0
     - 26
     - 5.2
     - 0.007
   * - shared
     - 644
     - 6
     - 0
     - 291
     - 299
     - 1,240
     - 145.7
     - 2.156
   * - unattributed
     - 0
     - 0
     - 0
     - 33
     - 16
     - 49
     - 5.9
     - 0.005
   * - all
     - 35,507
     - 10,403
     - 199
     - 10,886
     - 2,705
     - 59,700
     - 8,926.6
     - 13.957

The scoreboard holds 37% of the cells and 36% of the area. Most of the
queues' flow buffers are their 1,024 tie cells and 2,178 hold buffers at
the macro inputs. The 1,240 shared cells are 644 logic cells and 6
unnamed flops with loads in several units, 291 flow buffers on such nets
(163 of them ``place``), and the 299 clock tree cells above the units'
leaves. The 49 unattributed cells are the 24 ``scan_out`` buffers, 9
``wire`` buffers on the wires from the chains' last flops to those
buffers, and 8 leaf buffers of the gated trees that drive nothing but a
dummy load each, with those 8 loads.

.. list-table:: Parts of the larger units (route-h database, power from signoff-h-full at TT)
   :header-rows: 1

   * - Unit
     - Part
     - Logic
     - Flops
     - Clock gates
     - Flow buffers
     - Clock tree
     - Cells
     - Area (um2)
     - Power (mW)
   * - scoreboard
     - ``u_scoreboard``
     - 6,442
     - 668
     - 0
     - 258
     - 37
     - 7,405
     - 997.8
     - 1.188
   * - scoreboard
     - ``u_scoreboard.g_tag``
     - 4,553
     - 448
     - 8
     - 494
     - 116
     - 5,619
     - 806.8
     - 0.270
   * - scoreboard
     - ``u_scoreboard.g_slot``
     - 2,808
     - 1,344
     - 64
     - 422
     - 414
     - 5,052
     - 960.4
     - 3.584
   * - scoreboard
     - ``u_scoreboard.*``
     - 1,878
     - 0
     - 0
     - 1,742
     - 32
     - 3,652
     - 378.5
     - 0.466
   * - scoreboard
     - ``u_scoreboard.g_queue``
     - 41
     - 165
     - 5
     - 19
     - 41
     - 271
     - 72.9
     - 0.121
   * - crossbar
     - ``u_xbar.g_port``
     - 3,184
     - 1,120
     - 16
     - 610
     - 274
     - 5,204
     - 908.2
     - 0.644
   * - crossbar
     - ``u_xbar.g_queue``
     - 34
     - 1,024
     - 16
     - 65
     - 267
     - 1,406
     - 435.2
     - 0.390
   * - crossbar
     - ``u_xbar.*``
     - 0
     - 0
     - 0
     - 5
     - 5
     - 10
     - 1.4
     - 0.030
   * - completion
     - ``u_complete``
     - 1,603
     - 213
     - 0
     - 75
     - 23
     - 1,914
     - 252.1
     - 0.526
   * - completion
     - ``u_complete.g_port``
     - 48
     - 512
     - 32
     - 571
     - 133
     - 1,296
     - 277.5
     - 0.250
   * - completion
     - ``u_complete.*``
     - 32
     - 0
     - 0
     - 40
     - 0
     - 72
     - 6.0
     - 0.020
   * - registers
     - ``u_regs``
     - 1,201
     - 196
     - 1
     - 84
     - 19
     - 1,501
     - 204.6
     - 0.310
   * - registers
     - ``u_apb``
     - 83
     - 79
     - 1
     - 125
     - 10
     - 298
     - 49.0
     - 0.008

Power at TT
-----------

.. list-table:: Power at TT by group and kind, mW (signoff-h-full, instances.tsv and report.json)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - report.json
   * - clock network
     - 2,904
     - 4.300
     - 3.123
     - 0.103
     - 7.527
     - 7.527
   * - registers
     - 10,403
     - 4.465
     - 0.247
     - 0.029
     - 4.741
     - 4.741
   * - combinational
     - 46,393
     - 0.620
     - 0.972
     - 0.098
     - 1.689
     - 1.689
   * - macros, Liberty
     - 20
     - 77.534
     - 0.012
     - 2.578
     - 80.124
     - 136.124 (both macro rows)
   * - macros, stated power (``power.macro_mw``)
     - 20
     - 
     - 
     - 
     - 56.000
     - 
   * - all
     - 
     - 86.919
     - 4.354
     - 2.808
     - 150.080
     - 150.080
   * - ``report.json`` by kind
     - 
     - 86.919
     - 4.354
     - 2.808
     - 
     - 

The per-cell table reproduces every power figure of ``report.json``. The
macros take 136.124 mW, 90.7% of the block's 150.080 mW. Of that, 80.124 mW
is what the kit's fake macro Liberty gives on the workload's activity
(internal power and 128.9 uW of leakage a macro), and 56.000 mW is the
power that sign-off adds from ``power.macro_mw`` in the limits (3 mW for
each of the 16 queue macros and 2 mW for each of the 4 scoreboard macros,
the specification's IR-drop figures). Both are estimates, as the power
check says:

::

    total   150.1 mW on the run test=workload,seed=1, mode func, corner TT
    note    the power of fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The standard cells take 13.957 mW. Sign-off's clock network is exactly
our clock tree classes and clock gates (2,904 cells), and it takes 7.527
mW, 53.9% of the standard-cell power. The registers take 34.0% and the
rest of the logic 12.1%.

.. list-table:: Leakage at TT by threshold voltage (route-h database, signoff-h-full)
   :header-rows: 1

   * - Vt
     - Cells
     - Cells (%)
     - Leakage (uW)
     - Standard-cell leakage (%)
     - Clock tree cells
     - Their leakage (uW)
     - Logic from synthesis
     - Its leakage (uW)
   * - SLVT
     - 5,964
     - 10.0
     - 157.1
     - 68.3
     - 2,052
     - 101.6
     - 3,899
     - 55.1
   * - LVT
     - 53,736
     - 90.0
     - 72.9
     - 31.7
     - 653
     - 1.0
     - 31,608
     - 31.3
   * - RVT
     - 0
     - 0.0
     - 0.0
     - 0.0
     - 0
     - 0.0
     - 0
     - 0.0
   * - all standard cells
     - 59,700
     - 100.0
     - 230.0
     - 100.0
     - 2,705
     - 102.6
     - 35,507
     - 86.3
   * - macros (Liberty)
     - 20
     - 
     - 2,578.0
     - 
     - 
     - 
     - 
     - 

SLVT cells are 10.0% of the standard cells, against the specification's
32%.

.. list-table:: Clock branches by clock gate (route-h database, power from signoff-h-full at TT)
   :header-rows: 1

   * - Gate
     - Gates
     - Tree cells
     - Gates and tree (mW)
     - Flops
     - Flops (mW)
     - Per flop (uW)
   * - clk, no gate
     - 0
     - 622
     - 4.334
     - 2,329
     - 2.594
     - 1.114
   * - ``u_scoreboard.g_slot[].u_mask_gate``
     - 32
     - 271
     - 1.440
     - 1,024
     - 0.939
     - 0.917
   * - ``u_scoreboard.g_slot[].u_identity_gate``
     - 32
     - 114
     - 0.668
     - 320
     - 0.274
     - 0.857
   * - ``u_xbar.g_port[].u_arrive_gate``
     - 16
     - 273
     - 0.197
     - 1,040
     - 0.174
     - 0.167
   * - ``g_core[].u_queue.u_write_gate``
     - 16
     - 268
     - 0.193
     - 1,024
     - 0.173
     - 0.169
   * - ``g_core[].u_port.u_front_gate``
     - 16
     - 261
     - 0.201
     - 1,040
     - 0.146
     - 0.140
   * - ``u_xbar.g_queue[].u_return_gate``
     - 16
     - 260
     - 0.190
     - 1,024
     - 0.152
     - 0.149
   * - ``u_walker.u_spine_gate``
     - 1
     - 17
     - 0.114
     - 109
     - 0.147
     - 1.350
   * - ``u_scoreboard.g_queue[].u_entry_gate``
     - 5
     - 39
     - 0.048
     - 165
     - 0.051
     - 0.308
   * - ``u_complete.g_port[].u_first_gate``
     - 16
     - 60
     - 0.035
     - 256
     - 0.021
     - 0.083
   * - ``u_complete.g_port[].u_second_gate``
     - 16
     - 60
     - 0.035
     - 256
     - 0.021
     - 0.083
   * - ``g_core[].u_port.u_back_gate``
     - 16
     - 271
     - 0.026
     - 1,040
     - 0.015
     - 0.014
   * - ``u_scoreboard.g_tag[].u_capture_gate``
     - 4
     - 63
     - 0.015
     - 256
     - 0.013
     - 0.050
   * - ``u_scoreboard.g_tag[].u_engine_gate``
     - 4
     - 32
     - 0.009
     - 160
     - 0.012
     - 0.073
   * - pclk, no gate
     - 0
     - 14
     - 0.012
     - 42
     - 0.005
     - 0.128
   * - ``u_ring.g_tag[].u_end_gate``
     - 4
     - 38
     - 0.004
     - 128
     - 0.001
     - 0.009
   * - ``u_intake.u_record_gate``
     - 1
     - 16
     - 0.002
     - 84
     - 0.001
     - 0.009
   * - ``u_regs.u_response_gate``
     - 1
     - 8
     - 0.001
     - 33
     - 0.000
     - 0.010
   * - ``u_walker.u_scene_gate``
     - 1
     - 6
     - 0.001
     - 17
     - 0.000
     - 0.009
   * - ``u_walker.u_count_gate``
     - 1
     - 4
     - 0.001
     - 13
     - 0.000
     - 0.009
   * - ``u_apb.u_hold_gate``
     - 1
     - 8
     - 0.001
     - 43
     - 0.000
     - 0.005

The clock tree without a gate, with the 2,329 ungated ``clk`` flops, takes
6.928 mW, half the standard-cell power. The next largest are the 64 clock
gates of the scoreboard's open-word slots, whose branches and flops take
3.321 mW. Their flops burn 0.92 and 0.86 uW each, nearly as much as an
ungated flop (1.11 uW), so those gates are open in most cycles of the
workload. A queue's write gate or a port's back gate holds its flops to
0.17 and 0.01 uW.

What would make each class smaller
----------------------------------

None of the changes below has been tried. Each gives the figure that
bounds it.

Flops
~~~~~

The 10,403 flops are 42.6% of the area and 34.0% of the standard-cell
power. Every one is a scan flop. They take 3,803.5 um2 against about
3,030 um2 for the synthesized flops (``synth_stat.txt``). The scan swap
after the floorplan, which full scan requires, accounts for 758 um2 of
that (``SDFHx1`` is 0.365 um2, ``DFFHQNx1`` 0.292 um2), and 401 flops
sized up for the rest:

::

    10403 3.03E+03   DFFHQNx1_ASAP7_75t_L

Their power falls only with fewer clock edges. The largest share is the
2,329 ungated ``clk`` flops (2.594 mW at 1.114 uW each). They are mostly
counters and pointers that load in most cycles (queue ``occupancy``,
``head`` and ``tail``, ``u_scoreboard.candidate`` and ``engine_upper``,
``u_walker.credit``), so a gate there saves only what the activity
allows, which we did not measure. The scoreboard's slot gates are the
RTL change with a measured prize: their flops and branches take 3.321
mW, and a slot's gate opens whenever a merge lane holds a completion
(the plan, Clocks and resets). A narrower enable lies on the block's
worst setup path, which ends at a slot's mask register with 65.2 ps to
spare at SS, and the plan records why the slot search left the gate
enables (``route-b`` missed setup there by 91.9 ps):

::

    setup/func/SS   0.065173 ns (at least 0), u_scoreboard.merge_tag[1]$_DFFE_PP_/QN to u_scoreboard.g_slot[27].stored_mask[4]$_DFF_P_/D

Logic from synthesis
~~~~~~~~~~~~~~~~~~~~

The 35,507 logic cells are 40.8% of the area but take only 1.08 mW. The
scoreboard holds 15,722 of them, 4,553 in its four write-back engines
(``u_scoreboard.g_tag``) and 2,808 in the 32 open-word slots. Each engine
chooses among the 32 slots and copies the chosen slot's word and mask, so
the number of slots (the plan, Open words and write-back) is the RTL
setting that sizes this logic. The plan chose 32 because eight slots per
tag thrashed once one scene's cores drifted into more than eight words.
The steal window, the other size setting, now costs little.
``u_steal`` is 489 cells at a window of 4, and ``synth-w8`` had 4,588
more synthesized cells than ``synth-w4`` (run record Steal window from the
first synthesis).

Clock tree
~~~~~~~~~~

The 2,705 tree cells take 5.8% of the area and 7.344 mW, most of it in
the 1,516 tree builder buffers, all ``BUFx12f`` SLVT from
``CTS_BUF_LIST``. A smaller leaf buffer would save power, but the tree
has little room left. Sign-off's worst clock slew at TT is 54.7 ps of
60 ps, and ``scripts/check_clocks.tcl`` read the SS insertion as 323.0 ps
of 350 ps (run record First routes, route-h):

::

    slew/func/TT   54.686 ps (at most 60), g_core[1].u_port.dispatch_data[26]$_DFF_P_/CLK; 0 of 10403 pins over

The tree builder added 916 dummy loads (84.8 um2, 0.226 mW), summed over
its ``CTS-0207`` lines, for instance on the register tree:

::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0207]  Dummy loads inserted 138

``clock_tree_synthesis`` takes ``-dont_use_dummy_load``, which would go in
``CTS_ARGS``. The balancing of ``flow/macro_clocks.tcl`` then has to make
up for the lighter leaves, and 8 leaf buffers that drive only a dummy
load would go with them. The skew that would follow was not measured.

Hold buffers
~~~~~~~~~~~~

The 3,818 hold buffers are 6.4% of the cells and 4.1% of the area, but
draw only 0.042 mW. 2,214 of them serve the queue and scoreboard macro
inputs, 1,795 on the queue macros' write data. In the worst hold path at
FF the macro's clock comes 22 ps after its launching flop's, and the
macro's typical view asks for 50 ps of hold (``timing/func/FF/hold.rpt``):

::

                        0.0113    0.0012    0.1757 ^ g_core[3].u_queue.head[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.6059    0.0123    0.0313    0.2395 ^ hold12191/Y (HB4xp67_ASAP7_75t_L)
                        0.0287    0.0016    0.2593 v g_core[3].u_queue.u_ram.u_macro/raddr_in[0] (fakeregfile_128x64)
                        0.0225    0.0050    0.1978 ^ g_core[3].u_queue.u_ram.u_macro/rclk (fakeregfile_128x64)
                                  0.0100    0.2078   clock uncertainty
                                  0.0500    0.2551   library hold time
                                            0.0042   slack (MET)

Clocking the queue macros earlier is the clock tree change. Their 1,280
input pins have at least 560.7 ps of setup slack at SS, and the read side
keeps 159.2 ps of hold at FF (worst of each in ``timing/func/SS/sta.tsv``
and ``timing/func/FF/sta.tsv``):

::

    slack  max  setup  0  0.560679  g_core[9].u_queue.u_ram.u_macro/ren_in  g_core[9].u_queue.occupancy[4]$_SDFF_PP0_/QN
    slack  min  hold   0  0.159228  u_xbar.g_queue[5].word[17]$_DFF_P_/D  g_core[5].u_queue.u_ram.u_macro/rdata_out[17]

The bound is the skew. Sign-off's ``clock_skew_ns`` is 0.045676 against
the specification's 80 ps, and the scratch run ``grt-lead40`` (run record
Hold buffers by class, Queue macro clocks ahead of their registers) saved
441 buffers with a 40 ps lead but took the skew to 70.3 ps on its
estimate. The 1,109 functional buffers end on flop D pins (28 of them
also on clock-gate enables). The 15 ps margin over the estimate
(``HOLD_SLACK_MARGIN``) left those pins only 7.7 ps at FF after
extraction, so that margin has little to give:

::

    slack  min  hold   0  0.007699  u_complete.g_port[15].stored_first[15]$_DFF_P_/D  complete_data[255]

Repair and port buffers
~~~~~~~~~~~~~~~~~~~~~~~

The 4,154 ``place`` buffers (350.8 um2, 0.523 mW) replace the 5,194
buffers of synthesis that global placement removed, with 1,040 fewer.
The 1,508 port buffers stay, since sign-off checks for them:

::

    port_buffers   0 ports meet logic with no buffer or pad between

Leakage
~~~~~~~

The standard cells leak 230.0 uW, 0.15% of the block's power, and the
macros 2,578.0 uW on their Liberty. SLVT cells give 68.3% of the
standard-cell leakage, 101.6 uW of it in the clock tree, whose SLVT
buffers keep the insertion delay under the specification's 350 ps, and
55.1 uW in 3,899 synthesized cells. Swapping all of those to LVT would
save at most 55 uW, 0.04% of the block, on the paths with the least of
the 65.2 ps of setup slack at SS. We would not pursue it.

What was not checked
--------------------

The unit of a cell without a unit in its name follows the cells that it
drives, so logic written in one module that only feeds another module's
registers counts to the latter. No timing was run for this record. Every
slack, skew and slew is sign-off's or the flow's own. Power is sign-off's
at TT on one workload run, without glitches (its note), and the macro
figures are estimates. ``eco-c`` was not broken down.
