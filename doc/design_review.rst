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
