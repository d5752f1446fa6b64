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
