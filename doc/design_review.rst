Sheridan-TRS design review
==========================

The plan was reviewed before design work began, by reviewers who had no part
in it and worked only from the requirements and the plan. Each row gives the
failing case they showed, its severity, the fix now in the plan or the
specification, and the bench run or flow run that covers it. Rows S1 to S3
come from a second review of the plan, made by reading alone. Bench runs are
named by their ``+test`` plusarg (see Sheridan-TRS verification).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one merge lane and one open word per tag, most completions cost a
       read and a write of the tag's single-port macro, about one clear per
       two cycles, and a 3840x2160 walk took 6,300 to 7,000 cycles.
     - serious
     - Two merge lanes and open words written back least recently used
       (now 32 slots shared by the tags, see S3).
     - ``workload``
   * - R2
     - Scene A's last clears wait in an open word while scene B keeps the
       merge busy, so A never retires and B's walker stalls.
     - serious
     - Write back after four cycles without a hit, at once when the walker is
       held on the word, and when the tag is the oldest with its walk ended.
     - ``drift``, scoreboard protocol model
   * - R3
     - A transfer completes at the edge where ``rst_n`` takes effect and is
       then forgotten.
     - serious
     - The handshake outputs are gated by the synchronized reset register,
       which also resets the logic behind them (see S2).
     - ``r3_reset_edge``, ``reset_glitch``
   * - R4
     - A completion kept by a core through a block reset clears a new scene's
       bit for the same tile.
     - serious
     - Generation bit per tag, ``ENABLE`` resets to zero, and the undetected
       case (a duplicate after two reuses) is stated.
     - ``reset_traffic``, ``errors``, ``dup_retire``
   * - R5
     - The queue channels are too small for the port and queue logic.
     - serious
     - Mirrored macro pairs with a shared channel, only pin and macro
       registers in the channel.
     - channel density limits in the floorplan, ``place-2``
   * - R6
     - An own refill and a steal land at one port in the same cycle.
     - serious
     - Own reads pass the crossbar stage like steals, one request a cycle, so
       words land in request order.
     - ``r6_steal_refill``, ``latency``
   * - R7
     - The walker's word write waited behind write-backs, and the older-scene
       read at each word start cost two cycles in sixteen.
     - lesser
     - The walker has priority and prefetches word ``k+1`` while walking
       word ``k``.
     - ``r7_walk_alone``, ``workload``
   * - R8
     - A duplicate inside an open word was merged silently.
     - lesser
     - A hit on a mask bit that is already set is a ``DUP`` error.
     - ``errors``, ``dup_pending``
   * - R9
     - With x in the odd Morton bits the last super-tile row of a 3840x2160
       frame has holes, about 120 cycles.
     - lesser
     - y in the odd bits.
     - ``workload`` (the 480 tiles of the last super-tile row)
   * - R10
     - The kit's single-port model ORs writes, so no clear takes effect in
       gate runs.
     - lesser
     - Own models of both macros, named in the sign-off configuration.
     - every multi-scene run
   * - R11
     - A gated valid flag kept its value through ``rst_n``.
     - lesser
     - Every clock-gate enable includes the reset and the sweep.
     - ``reset_traffic``
   * - R12
     - The farthest steal runs about 256 um each way.
     - lesser
     - One spare cycle in the latency budget. At the chosen window of 4 a
       port reaches one column away.
     - placed timing of the crossbar stage (``place-2``, over 450 ps of
       slack)
   * - R13
     - Port registers could sit 71 ps from their mean arrival.
     - lesser
     - Port registers within 30 ps of their mean at every corner.
     - the sign-off's ``clocks`` check, which holds the registers on port
       paths to 30 ps of their mean at every corner; not yet run, because
       ``route-b`` is not routed
   * - R14
     - A window of 16 may not route in the middle band.
     - lesser
     - A window above 12 only after a clean trial global route. The
       window is 4.
     - trial global route of ``place-2``, no overflow
   * - R15
     - Two prefetched tiles wait for a slow core while others run dry.
     - lesser
     - At most one descriptor presented while the core holds
       ``dispatch_ready`` low.
     - ``r15_slow_core``
   * - S1
     - A read request that loses arbitration is granted a cycle late, in the
       same cycle as the port's next request, and one word is lost.
     - serious
     - A losing request is dropped without a pop. The port keeps its buffer
       entry reserved until the fixed return edge and asks again.
     - ``steal_race``
   * - S2
     - An asynchronously asserted reset drops ``dispatch_valid`` or
       ``complete_ready`` at an arbitrary time before a clock edge, which
       the running cores can sample half-way.
     - serious
     - Both edges of each reset are synchronized, and the handshake outputs
       are gated by the reset register, so they change only after clock
       edges.
     - ``reset_glitch``, ``r3_reset_edge``
   * - S3
     - Sixteen cores in sixteen words of one scene thrash eight open words
       per tag, and completions fall to about 0.5 a cycle.
     - serious
     - 32 open-word slots shared by the four tags. Waiting slots keep
       collecting clears, so each write-back carries four on average.
     - ``drift``, ``completion_rate``, scoreboard protocol model

Release 1.1 change
------------------

The change that adds ``CTRL.STEAL_DISABLE`` (interface, Stealing off; plan,
Release 1.1 ECO) went through the same review. One reviewer who had no part
in it was given the requirements, the plan, the interface and the RTL
patch, and worked the cases below through them, by hand and in small
simulations of the patched RTL. The reviewer did not run the 1.1 bench
patch, the ECO or sign-off. Where a row names a sign-off run, that run
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Case and finding
     - Severity
     - Fix
     - Covered by
   * - ECO-R1
     - The 1.0 bench on the patched RTL fails ``registers``: CTRL read
       0x3 after a write of ones, where the bench expected 0x1. No test
       watched the new bit.
     - serious
     - The 1.1 bench patch expects 0x3 and adds four tests of the bit.
     - ``registers``, ``steal_off_traffic``, ``steal_off_edges``,
       ``steal_off_walk``, ``steal_off_resets``
   * - ECO-R2
     - With stealing off and the workload's cores (1 to 4 cycles a tile), a
       3840x2160 frame took 4,101 cycles on some seeds, over the 4,100 of
       Walk rate, whose "cores keep up" was not defined.
     - serious
     - The interface defines keeping up (a core takes each descriptor in
       the cycle it is presented) and gives the measured walks with
       stealing off.
     - ``steal_off_walk``
   * - ECO-R3
     - The access latency bounds (7 and 12 cycles) did not say that they
       hold only while the bit is clear. A thief waiting with ready high
       while the bit was set saw 121 cycles by the interface's count.
     - serious
     - The bounds hold while the bit is clear, counted from the later of
       ready rising and the clearing write's ``pready``.
     - ``steal_off_edges``
   * - ECO-R4
     - The text timed the bit from the cycle in which the core side takes
       the write, which the ports cannot show.
     - lesser
     - The interface also gives the timing at the ports: no steal starts
       after the setting write's ``pready``.
     - ``steal_off_edges``
   * - ECO-R5
     - CTRL is written whole: a 1.0 driver that writes ENABLE alone clears
       the bit, one that writes ones to unused bits turns stealing off, and
       ID does not tell the releases apart.
     - lesser
     - The interface says so and gives the read, modify, write rule.
     - ``registers``
   * - ECO-R6
     - A core that holds tiles and stops taking them while the bit is set
       fills its queue and stalls the walk, and no later scene retires.
     - question
     - The interface says so, and that software must keep such a core
       taking or clear the bit.
     - ``steal_off_traffic`` (a stopped core's queue fills and the walk
       stalls)
   * - ECO-R7
     - Bit set or cleared at the cycle of a steal request and of a grant,
       and steals in flight: no steal started after a cycle with the bit
       set, each started steal delivered once, STEAL_COUNT and TILE_COUNT
       matched.
     - none found
     -
     - ``steal_off_edges``, ``steal_off_traffic``
   * - ECO-R8
     - A port whose own queue is empty while others are full waits.
     - none found
     -
     - ``steal_off_traffic``
   * - ECO-R9
     - Core and APB resets with the bit set, and the first access after
       each: CTRL reads 0 after a core reset and keeps the bit through an
       APB reset.
     - none found
     -
     - ``steal_off_resets``
   * - ECO-R10
     - Scan and ``test_mode``: the new scan flop sits on an ungated leaf
       ahead of ENABLE on its chain, and its reset is in its D logic.
     - none found
     -
     - ``make signoff`` (``eco_scan_sim``, ``eco_xcheck_final``)
   * - ECO-R11
     - Timing of the run across the middle band: one ``BUFx4f`` over it
       left 373 ps of slew at SS (``eco-try1``); with three repeaters the
       reviewer's estimate gave at most 61 ps of slew and +853 ps of setup.
     - serious, fixed before review
     - Three repeaters (plan, Release 1.1 ECO).
     - 1.1 sign-off (``electrical``, ``slack``)
   * - ECO-R12
     - The read-back term enters the D input of the gated
       ``response_data[1]`` flop, so the listed qualified crossing holds.
     - none found
     -
     - 1.1 sign-off (``crossings``, ``equiv``)

Release 1.2 change
------------------

The change that gates every macro clock pin (plan, Macro clock gates; the
RTL of ``trs_queue_ram`` and ``trs_score_ram``, ``flow/clock_tree.tcl``,
``flow/macro_clocks.tcl``, ``flow/macro_ties.tcl`` and the tree builder's
flags) went through the same review. The reviewer had no part in it and
worked from the requirements, the plan, the interface, the RTL and flow
changes, the macro models and the kit's Liberty views.

The change moved while it was reviewed. It was first given with each gate
an ICGx1 followed by a BUFx16f at the macro pin, and the write gates fed
only from nets 30 ps earlier still. By the end of the review the working
tree had each gate swapped to an ICGx5 that drives the pin itself, and the
open-word mask gates of ``trs_scoreboard`` also opened on the slot's own
compare. Rows say which form they apply to.

The reviewer ran the following in a scratch folder. The full bench ran on
the patched RTL in Verilator with a behavioural clock gate, all twelve run
sets (``BENCH PASS`` each). The four-state reset bench ``xcheck_tb`` ran
in Icarus on the patched and the unpatched RTL with the kit's gate model
(``XCHECK PASS`` both), with a probe on the 36 gated clocks. A lockstep
bench in Icarus drove the gated wrappers and the bare macro models side by
side for 20,000 cycles and 2,000 more with the test enable high. OpenSTA
timed a one-gate model of the macro branch at SS, TT and FF from the kit's
Liberty. A copy of the padding procedure from ``flow/macro_clocks.tcl``
ran in ``tclsh`` on small mock trees. No flow stage, netlist simulation or
sign-off ran, since no 1.2 netlist or database existed. Every figure from
a layout is taken from the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Case and finding
     - Severity
     - Fix
     - Covered by
   * - PWR-R1
     - The write-clock lead is lost in the padding. The offset is looked up
       only at the write gate's ``CLK`` pin, but the padding works down
       from the root. In the ICGx1 and BUFx16f form, it then pads the
       BUFx16f input with no offset, putting one or two BUFx4f between the
       gate and the buffer. In the mock, ``wclk`` ended 10, 15 and 2 ps
       before the target, exactly like ``rclk``. In the ICGx5 form, the
       lead holds only where later sinks sit below the same upper buffer.
       Fed from a leaf net (as release 1.0's drivers were,
       ``clknet_leaf_*`` in ``4_1_cts.log``), the gated pin is the latest
       sink below that leaf buffer. The chain then goes above the leaf
       with no offset, and ``wclk`` ended 6, 6 and 2 ps before the target
       in the mock. Nothing reports where the write pins end.
     - serious
     - Taken in part. ``latest_below`` now adds ``TRS_MACRO_WRITE_EARLY``
       to a write pin's time, so no level above pads the lead away. The
       stage does not yet list each ``wclk`` against the target.
     - mock runs of the padding; the ``cts`` log and ``make check-tree``
       of the 1.2 build
   * - PWR-R2
     - Hold margin at FF. The lead is set at SS in whole BUFx4f steps,
       18.2 ps at SS and 10.4 ps at FF in the reviewer's timing. So 30 to
       48 ps at SS is about 17 to 27 ps at FF, where hold is checked
       against the typical view's flat 50 ps. A queue macro input needs
       some 85 ps at FF (run record Hold buffers by class, route-f). The
       40 ps lead of ``grt-lead40`` took away 441 of 3,329 hold buffers.
       The goals of at most 2,000 hold buffers and 56,000 cells need about
       1,818 of the 1,995 buffers on the write pins to go.
     - minor
     - Set the two goals from a measured build with PWR-R1 fixed, and
       give the lead's FF value in the plan.
     - ``scripts/hold_classes.tcl`` on the 1.2 global route; sign-off
       goals
   * - PWR-R3
     - Skew with a working lead. The target is 8 ps under the latest
       sink, and the chain count rounds down. So a write pin ends 38 to
       56 ps before the latest sink on the padding's estimate, not 30.
       The plan's "30 ps plus a 40 ps spread" is not how a max-minus-min
       figure adds. With a 40 ps lead, ``grt-lead40`` read 70.3 ps at SS
       on the global routes, with the earliest macro pin at 221.9 ps
       against 292.2 ps. From estimate to routed, skew rose from 34.0 to
       50.4 ps in ``route-f``. That puts 1.2 near 60 ps on the estimate
       and up to about 76 ps routed, against the specification's 80 ps.
       The cost of dropping the dummy loads (PWR-R12) is not in that
       figure.
     - serious
     - Taken. A write gate's chain count is rounded to the nearest step,
       so its lead is 30 ps within half a step. ``make check-tree`` is
       read at SS and FF on each 1.2 global route before any detailed
       route (run record Release 1.2 build).
     - ``make check-tree``, ``make check-clocks``
   * - PWR-R4
     - Insertion cap with a gate and a buffer in the macro branch. ICGx1
       and BUFx16f take 26.1 and 29.0 ps at SS. The feed rule, 75 ps plus
       30 ps for a write gate, needs feeds about 60 ps earlier than 1.0's
       leaf nets (208 to 239 ps expected with 45 ps). Only top-level nets
       qualify, with long wires to x1 inputs. The plan now records that
       first try: wires up to 173 um and a latest sink of 388 ps on the
       padding's estimate, over the 350 ps cap (``grt-i`` already read
       361.4 ps in ``make check-tree``). The ICGx5 on the pin takes
       49.9 ps at SS into 27 fF, with 45.6 ps of slew at TT, and the
       latest sink came to 291 ps. When no feed qualifies, the script
       still takes the earliest feed without a word, and the target is
       measured after that.
     - serious in the ICGx1 form, fixed by the ICGx5 form
     - Taken. The ICGx5 is in the RTL (``trs_macro_gate``), and the stage
       warns when no tree net qualifies as a gate's feed.
     - ``make check-tree``, ``make check-clocks`` at SS and FF
   * - PWR-R5
     - Enable timing. The ICG's setup on ``ENA`` is 55.6 ps at SS for x1
       and 61.5 ps for x5, against the macro's 50 ps. The gate's clock
       comes about 50 to 55 ps ahead of the macro pin. ``read_enable``
       (grant logic, with ``owner_withdraw`` from the port) so loses some
       61 to 67 ps from the 560.7 ps of the worst queue macro input in
       route-h. ``write_valid`` and the scoreboard's ``bitmap_enable``
       (sweep and engine flops, and the walker's ``request_read`` and
       ``request_own``) start at flops. A write gate 30 ps early only adds
       hold margin. The ICG's hold is -24 ps at SS and -12 ps at FF, and
       its clock comes before the launching flops'. The one-gate model
       read +135.7 ps at SS.
     - none found
     -
     - sign-off ``slack`` (clock gating checks, func, SS and FF)
   * - PWR-R6
     - Mask gates of the open-word slots (in the working tree, not in the
       change as given). The enable now adds ``~slot_valid | lane_hit``.
       A valid slot gets a bit only through a lane hit, and a fill only
       goes to a free slot, so no clear is dropped. The bench passed.
       ``lane_hit`` is a flop compare, far shorter than the slot search
       that ends route-h's worst path (+65.2 ps to a mask D pin). It now
       meets a gate clock about 110 ps early with 55.6 ps of setup. This
       was reasoned, not timed.
     - none found
     -
     - bench (all runs); sign-off ``slack`` at SS
   * - PWR-R7
     - Scan. ``test_mode`` holds ``SE`` high in shift and capture, so the
       macros are clocked every cycle and written by the functional cone,
       as with 1.0's ungated pins. They are in no chain, and a capture from
       their outputs stays unknown, as before. OpenSTA leaves registers
       behind a gate whose ``SE`` is held at 1 untimed in ``shift`` (run
       record Hold buffers by class), and the 36 macro pins now join them.
       That is harmless, since macro contents are free in shift. Stuck-at
       faults on the 36 ``ENA`` pins cannot be tested, as at the other
       199 gates.
     - none found
     -
     - ``make scan-sim`` on the 1.2 netlist; sign-off ``constrained`` and
       ``slack`` in ``shift``
   * - PWR-R8
     - Reset with each gate's latch starting unknown (Icarus, kit model).
       The scoreboard's gated clocks are unknown up to the third ``clk``
       edge of reset, until ``sweeping`` is set. All 36 enables are known
       from the fourth edge, and the bench passed. The macro models ignore
       an unknown enable, and macro outputs stay unknown until the first
       read, as in 1.0. The queue gates' enables (``read_enable``,
       ``write_valid``) leave out the reset, against the plan's rule that
       every gate enable includes the reset and the sweep. That is
       harmless for a store that has no reset state.
     - minor (plan text)
     - Taken: the plan's Clocks and resets names the macro gates as the
       exception, and why.
     - ``xcheck`` on the patched RTL (ran); ``make xcheck`` on both 1.2
       netlists (not run)
   * - PWR-R9
     - Function. The gate passes edge N exactly when the enable was high
       before it, which is when the macro samples its own enable. The
       lockstep bench found no output mismatch and no edge lost or added
       in 22,000 cycles, including 3,660 reads of the word written the
       cycle before. Its one lost edge was the bench raising the test
       enable at an edge. Credits keep a same-edge read and write of one
       address from happening. The scoreboard's read-modify-write has its
       enable in both cycles. The plan's "keeps its state in both macro
       models" is true of the project's models, but the kit's
       ``fakeram7_256x32`` turns ``rd_out`` unknown on an edge with
       ``ce_in`` low. Gating removes those edges.
     - none found
     - Taken: the plan's sentence names the project's models.
     - bench (12 run sets, ran); lockstep bench (ran); sign-off
       ``gatesim``
   * - PWR-R10
     - Equivalence after the swap to ICGx5. The 36 gates differ in cell
       between the synthesized and the final netlist. In 1.0 and 1.1 all
       199 gates stayed ICGx1 in both netlists, so ``equiv`` and ``rtl``
       have never seen a resized gate.
     - minor
     - Taken: ``trs_macro_gate`` instantiates the ICGx5, and the flow
       swaps no cell.
     - sign-off ``equiv`` and ``rtl``
   * - PWR-R11
     - Power basis. The kit's views charge 1.345 pJ a clock edge with no
       ``when`` condition. 36 pins x 2 edges x 1.345 pJ x 0.8 GHz =
       77.5 mW. At the stated enable rates the pins take about 8 to 9 mW,
       so 1.2 comes to about 81 mW plus the gates, under the 110 mW goal.
       Sign-off's power counts gated clock pins from the workload on the
       final netlist. The figure rests on the typical view and on the
       bench's access rate.
     - none found
     -
     - sign-off ``power``
   * - PWR-R12
     - Dummy loads left out. This saves 916 cells and 0.226 mW. Padding
       moves in 18 ps steps and never pads at a sink, so sibling leaves
       less than a step apart stay uneven, and each added BUFx4f chain
       toggles every cycle. The record that proposed it did not measure
       the skew.
     - minor
     - Taken, measured. On ``g-n``'s placement a tree stage with the
       dummy loads (``g-r12``) added 916 of them, 131 balance buffers
       against 287 and 2,103 hold buffers against 2,112, about 750 cells
       more. On scratch global routes of both tree databases the clock
       check read 346.4 ps and 65.9 ps of skew at SS with the loads,
       against 341.1 ps and 51.7 ps without (FF: 49.4 against 37.6 ps of
       skew), so leaving them out cost no skew here (run record Release
       1.2 build, Dummy loads).
     - ``make check-tree``; cell and power goals
   * - PWR-R13
     - Tie merge. The 64 ``wmask_in`` pins lie on the macro's west edge in
       M4, from 21.84 to 30.94 um at 0.144 um pitch. TIEHIx1 has no
       capacitance limit. ORFS repairs tie fanout in the floorplan before
       ``POST_FLOORPLAN_TCL`` and not later, so the script's one-tie-a-pin
       check holds. The merged net is a 9 um spine beside the enable and
       clock pins, so pin access there is what to watch.
     - none found
     -
     - sign-off ``routing``, ``drc``, ``structure``, ``electrical``
   * - PWR-R14
     - Glitches, and the hand-off timing model. The gates are latch based
       with ``ENA`` settled in the low phase, and ``SE`` is static. No port
       path reaches a macro, and the gates' names are kept, so the model's
       arcs and pins do not change.
     - none found
     -
     - sign-off ``slack``, ``rebuilt``; ``make check-model``
