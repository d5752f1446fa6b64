Sheridan-TRS verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/trs_tb.sv``, written from Sheridan-TRS interface and the reference
model ``model/trs_model.py`` rather than from the RTL. The protocol itself
is model-checked in Murphi (see the plan's Protocol model section), and the
sign-off command runs the bench on the RTL, on mutants and, later, on the
netlists.

The model writes the expected walk of each grid the bench uses into
``tests/cases/`` (``python3 model/trs_model.py --write tests/cases``), and
``python3 model/trs_model.py --check`` runs its own self-test. The bench
reads ``STEAL_WINDOW`` from the ``ID`` register and derives every queue
choice from the window rule, so it serves any even window from 4 to 16.

Bench
-----

The bench drives 16 bench cores, a front end, a memory manager on the ring
tail and an APB master on ``pclk``. Bench cores render a tile in a few
cycles, hold at most two tiles and return every completion through their
port. These checks run in every cycle of every run:

* every descriptor equals the model's for its index, and each tile is
  dispatched once per scene, at a port whose window holds the queue that the
  walk order names, in queue order per source queue;
* hold-back: no tile of a later scene is dispatched before the same tile of
  every older scene has had its completion taken;
* ring tails leave in scene order, each after all of its scene's
  completions, and within 64 cycles of the oldest scene being complete;
* valid and data are held until the transfer;
* the handshake outputs are low through the reset and sweep window that the
  interface states, ``complete_ready`` is high again by its stated edge, and
  no output changes away from a ``clk`` edge;
* ``pready`` comes only in an open access and never in its first cycle;
* the counters and error bits equal the bench's own counts at the end of
  each test;
* once a core has held ready low for eight cycles, its port passes at most
  two descriptors in the next four edges;
* a port whose last completion is more than 32 cycles old has
  ``complete_ready`` high, and takes a second completion in the cycle after
  its first.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
     - What they show
   * - ``+test=workload +seed=1``
     - ``workload``
     - two back-to-back 3840x2160 frames, ``FIGURE walk_cycles``; its
       activity gives power
   * - ``+test=latency_every_port,steal_choice,owner_beat +seed=2``
     - ``latency_every_port``, ``steal_choice``, ``owner_beat``
     - ``FIGURE access_cycles`` at all 16 ports, own refills (a long-pause
       phase, then cores that take descriptors in pairs) and steals from the
       farthest queue, also from a rising ready with nothing fetched; at
       every port, its own queue before any steal and the fuller of two
       victims first
   * - ``+test=drift,steal_off_edges,steal_off_traffic +seed=3``
     - ``drift``, ``steal_off_edges``, ``steal_off_traffic``
     - cores of uneven speed spread over up to 14 scoreboard words, two
       completions a cycle, next frame not throttled; stealing turned off
       and on around a thief's ready, and off through a frame (Release 1.1,
       below)
   * - ``+test=r7_walk_alone,reset_traffic,steal_off_walk +seed=4``
     - ``r7_walk_alone``, ``reset_traffic``, ``steal_off_walk``
     - a walk with no completions; ``rst_n`` alone in mid-traffic, a
       pre-reset completion with ``ENABLE`` clear (``TAG``) and later with a
       reused tag (``GEN``), first transfers after the reset
   * - ``+test=r3_reset_edge,reset_glitch,direct_reset,reset_presented +seed=5``
     - ``r3_reset_edge``, ``reset_glitch``, ``direct_reset``,
       ``reset_presented``
     - ``rst_n`` falling just before an edge and at arbitrary times, with
       valid and ready high at every port; in test mode, both resets clear
       their handshake outputs within the cycle in which they fall
   * - ``+test=errors,dup_pending,dup_lanes,completion_rate +seed=6``
     - ``errors``, ``dup_pending``, ``dup_lanes``, ``completion_rate``
     - every completion error and oversize records; a repeat while the
       first copy is being written back is a ``DUP``, also when it comes from
       another port a cycle later on either merge lane, for a scene on each
       tag; completion rate of one, four and sixteen ports
   * - ``+test=registers,apb_reset_write,steal_off_resets +seed=7``
     - ``registers``, ``apb_reset_write``, ``steal_off_resets``
     - every register's reset value and access, counter writes meeting
       events, unmapped offsets, back-to-back APB, ``presetn`` alone with an
       access in flight, and an access held open through 12 cycles of
       ``presetn`` low; a write behind a read with ``psel`` held high, cut
       by ``presetn`` at 12 times around its start while the master in
       reset leaves a write of zero to ``CTRL`` on the idle bus, is done
       once or not at all and changes no other register
   * - ``+test=grids,ready_drop +seed=8``
     - ``grids``, ``ready_drop``
     - 1x1, 8,192 tiles, partial super-tiles, grid changes; cores that hold
       ready high for 1 to 4 cycles and low for 1 to 12
   * - ``+test=tags,dup_retire,hold_word,held_release +seed=9``
     - ``tags``, ``dup_retire``, ``hold_word``, ``held_release``
     - four tags and reuse, ``ring_ready`` held low; a duplicate swept over
       17 cycles around its scene's retirement, its companion from both
       merge lanes; holds released at word boundaries
   * - ``+test=steal_race,r6_steal_refill,r15_slow_core,credit_full,queues_full +seed=10``
     - ``steal_race``, ``r6_steal_refill``, ``r15_slow_core``,
       ``credit_full``, ``queues_full``
     - an owner and two thieves on one queue, then every port of each
       queue's windows, with round-robin service; a steal followed by an own
       refill; a slow core at the end of a scene; a queue filled to 128 with
       its core stalled
   * - ``+test=open_words,dup_repeat,full_words,full_words_every_port +seed=11``
     - ``open_words``, ``dup_repeat``, ``full_words``,
       ``full_words_every_port``
     - one tile of each of 32 words returned two a cycle after the walk,
       the scene retires with no error; a completion repeated 0 to 6 cycles
       later, on the oldest scene and on a younger one; 64 words open at
       once from four ports, which fills all 32 slots and stalls
       ``complete_ready`` there, and the frame retires only after its held
       last tile; the same burst again, with ``complete_ready`` high at
       ports 4 to 15 in every cycle in which ports 0 to 3 stall
   * - ``+test=steal_pair +seed=12``
     - ``steal_pair``
     - each queue shared by its owner and the port of the other edge in its
       column, the second core raising ready 0 to 11 cycles after the first,
       with an access latency of at most 12 cycles at both ports

Directed cases of the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/bench/trs_defects_tb.sv`` is a second bench of the same block,
kept outside ``tb/`` and run by the sign-off's coverage and mutants checks
as an extra bench (``[[extra_bench]]`` in ``signoff/trs.toml``). It holds
one directed case for each RTL repair of release 1.2, each written to fail
on the RTL before the repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``+test=apb_write_across_reset,apb_read_across_reset +seed=1``
     - ``apb_write_across_reset``
     - a write of ``TILE_COUNT`` or ``CTRL`` whose ``psel`` is first
       sampled 0 to 20 ns after ``rst_n`` falls, held 4, 6 or 10 cycles:
       the access ends within eight ``pclk`` cycles, ``TILE_COUNT`` and
       ``CTRL`` read zero after the sweep and ``scene_ready`` stays low
   * -
     - ``apb_read_across_reset``
     - a read of ``TILE_COUNT`` holding ``0xA5A51234``, with ``rst_n``
       falling 8 to 26 ns after ``psel`` is sampled: ``pslverr`` with zero,
       or the value with ``pslverr`` low
   * - ``+test=repeat_counted_once,index_after_start +seed=2``
     - ``repeat_counted_once``
     - two 3x5 scenes on one grid, the younger held back, 90 rounds of
       seven repeats each timed around the older tag's write-backs:
       ``ERROR_COUNT`` grows by exactly the number of repeats
   * -
     - ``index_after_start``
     - completions of indices 0, 5 and 155 on an oversize scene's tag, and
       one of index 127 swept over 29 cycles around a 16x8 scene's record:
       ``INDEX`` (or ``TAG`` before the start), never ``CLEAR``

On the RTL of ``923a8d4``, before the repairs, the first case failed 78 of
its 138 sweeps, the second 63 of 63, the third 1 of 90 rounds (11 counted
for seven repeats) and the fourth on all three oversize indices and 1 of 29
offsets. On the repaired RTL all pass, in about 1.9 s of simulation
together. The extra bench does not count at a release run, whose coverage
and mutants take the locked bench alone.

Cycle counts at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/bench/trs_bounds_tb.sv`` is a third bench, also an extra bench, that
checks the cycle counts of the interface which can be seen at the ports. It
was written from the interface alone and uses no signal inside the block,
so it also runs against the mutated netlists. The two extra benches take
their ports, bench cores, APB master and common steps from
``tests/bench/trs_bench.svh``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``+test=apb_timing,ring_earliest +seed=1``
     - ``apb_timing``
     - at six ``pclk`` phases: a single access ends at the fourth edge after
       the one that first samples ``psel`` and each access of a burst six
       edges after the one before; around 20 APB resets, an access ends
       within eight edges of the later of its ``psel`` edge and the first
       edge that samples ``presetn`` high, at the fourth edge after its
       ``psel`` edge from the fourth such edge on, and four to seven edges
       after it at the first three; accesses
       during two core resets and their sweeps end within eight edges with
       ``pslverr`` and zero
   * -
     - ``ring_earliest``
     - 24 rounds of a held 4x8 scene whose last one to six completions
       arrive zero to three cycles apart at other ports: ``ring_valid`` is
       first sampled high no earlier than 13 edges after the last
       completion's transfer (the earliest write at eight cycles, then the
       fourth cycle after it), and within 200 cycles (the bench's own
       bound), with the scene's end pointer
   * - ``+test=error_within +seed=2``
     - ``error_within``
     - 64 cases of ``TAG``, ``GEN``, ``INDEX`` and ``DUP`` errors, with the
       other ports idle or six of them returning tiles: an ``ERROR`` read
       whose ``psel`` is first sampled 23 cycles (24 for ``DUP``) after
       the transfer or later shows the bit (``DUP`` or ``CLEAR`` for a
       repeat), and ``ERROR_COUNT`` grows by one for each

The error check is loose by the design's own margin and the APB crossing.
In scratch copies of the RTL that delay the error bits by a fixed number of
cycles, ``+seed=2`` passed with up to 13 extra cycles, failed 2 of its 64
cases at 14 (with six ports busy), 14 at 19 (the first with the ports
idle) and 20 at 20. Each case
was seen to fail on a scratch copy of the RTL with one fault: ``pready`` one
``pclk`` cycle late (``apb_timing``, 12 of 28 cases), ``ring_valid`` raised
one cycle early (``ring_earliest``, 5 of 24) and the error bits 20 cycles
late (``error_within``). On the RTL all three pass in about 0.6 s of
simulation, and at clk periods of 1.0, 1.25, 1.5 and 2.0 ns with seeds 1 to
3. Like the first extra bench it does not count at a release run.

Results
-------

All twelve runs pass on the mainline's RTL in 22.0 s of simulation
together (the function step of the CI dry run ``ci-i``), which gives
``bench_walk_cycles`` 4,092 and ``bench_access_cycles`` 6. At RTL freeze,
with fewer tests, they took 9.8 s, 5.3 s of it in ``steal_pair`` (the
sign-off bench check of ``build/bench-mutants/mut_4``). The runs
that changed also pass in local Verilator runs, those of ``dup_lanes`` and
``apb_reset_write`` with eight seeds from 20 to 97 and that of
``steal_pair`` with seeds 20 and 53.

Coverage
~~~~~~~~

The sign-off coverage check reaches all 599 lines and all 185 branches of
the mainline's RTL, with no exclusion (``ci-i``). At RTL freeze it reached
all 585 lines and 182 branches (``build/coverage/run3``). Before ``ready_drop``,
``full_words`` and ``direct_reset`` were added it reached 582 lines and 177
branches. The points left then were the move of a port's second descriptor
to the front (no bench core ever dropped ready on its own), the reset bypass
in test mode, and the scoreboard's input stage waiting for a free slot.

Mutants
~~~~~~~

The sign-off mutant check catches 27 of 30 mutants over all modules (bar
26) and 15 of 20 in control logic (bar 14), so it passes (the whole
sign-off run ``signoff-b-full``, and ``build/bench-mutants/mut_4`` before
it). With the bench as it stood at RTL freeze it caught 27
and 12 (the CI dry run of ``fdc6394``, ``build/ci/function``, and again
``build/bench-mutants/mut_1`` with the same draw). Before the port fix the draw gave 13
of 20 (``build/coverage/mutants1``). The draw changed with the port fix,
and it now holds two forms of the walker's re-read match.

``direct_reset`` catches "``pslverr`` not gated by the APB reset" and the
third pass of ``dup_retire`` catches "the retirement guard for the second
merge lane removed". Three tests were added for survivors of the frozen
RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - the "bit inside a write-back is pending" rule removed for merge
       lane 1 and tag 1
     - ``dup_lanes``. A repeat on lane 1 that arrives while its word is
       between the read and the write of a write-back then opens a slot of
       its own and is dropped as ``CLEAR``. ``dup_pending`` sent each repeat
       from the port of its first copy, so on lane 0, and on one tag only.
   * - the APB hold-register gate held open
     - ``apb_reset_write``. The hold registers then load the bus at every
       ``pclk`` edge. A write that follows another access raises its
       request a cycle after it opens, once the previous acknowledge has
       fallen, so a ``presetn`` that falls in between lets the block carry
       out what the master in reset left on the bus. In the test that
       clears ``CTRL``.
   * - the round-robin pointer of queue 7 frozen
     - ``steal_pair``. The owner of the queue then wins every meeting with
       port 15. The owner asks for two words in a row, so port 15 can be
       refused twice running, and its access latency reached 15 cycles at
       two of the twelve offsets.

``dup_lanes`` relies on the interface's rule that a repeat taken in the
cycle after its first copy is always a ``DUP``. We measured the margin in
local runs (seed 6): with the repeat two cycles behind, all 72 repeats of
the test were still dropped as ``DUP``, and three cycles behind, 8 were
dropped as ``CLEAR``, in each case where the first copy had joined a
write-back already under way.

``steal_pair`` checks the new bound of 12 cycles on the access latency of a
queue that two ports ask for. Over all 16 queues and 12 offsets the
unmutated design gave 10 cycles at most, with seeds 12, 20 and 53.

The survivors and why they survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - write-back slot round-robin bit; a data-register gate enable in a
       queue; a queue macro's write enable held high
     - they change the order of write-backs, or load or write an entry
       that nothing reads before it is written again, so no port shows them
   * - in-flight bits of port 8 not reset
     - they clear within four cycles, inside the 256-cycle sweep
   * - hold re-read match inverted in the walker, for an older scene on
       tag 0 and on tag 2
     - the walker then re-reads a held word on its eight-cycle timer
       instead of when the older scene's write-back lands, which delays the
       held tile by up to nine cycles. ``hold_word`` measures 21 or 22
       cycles from the releasing completion to the tile's presentation once
       the walker waits at the tile, and up to 30 with these mutants (local
       runs of the mutant build of ``build/bench-mutants/mut_1``, seed 9). The interface
       states no bound here, and one that fell between the two would be
       fitted to the mutants rather than a guarantee.
   * - the round-robin pointer of queue 11 cleared in idle cycles
     - the lower of two ports that meet then wins, but a port that won asks
       again only after it has taken its word, so the other is refused at
       most once running and ``steal_pair`` still measures 10 cycles at most
       (a local run of the mutant build). In ``steal_race`` (local runs, seed
       10), where every port of the queue's windows asks, the longest wait on queue 11 rises
       from 5 to 9 grants to other ports, while the unmutated arbiter itself
       reaches 11 on queue 1, where six ports ask, so no bound in grants
       separates them.
   * - ``scene_end`` stuck in the walker's next-scene logic
     - the read ahead of the next word's hold mask is asked for in the
       first cycle in which the walker moves in a word, and it ends well
       inside the 16 cycles that a word takes to walk. A stall does not
       change this, because the walker moves on only after a re-read has
       ended.

``signoff-h-full`` drew nine survivors, six of them in control (14 of 20,
at the bar). Four tests were then added, from the interface and the plan,
each seen to fail on a scratch copy of the RTL with its mutant applied by
hand and to pass on the 1.0 RTL. They change no RTL and no layout.

.. list-table::
   :header-rows: 1

   * - Survivor of ``signoff-h-full``
     - Test that kills it, or why it survives
   * - hold re-read match inverted in the walker (two forms)
     - ``held_release``. A later scene is held on tile 40 and released at
       twelve successive times after the walker has stopped there. The plan
       has the walker read the word again once the write-back of the
       releasing completion has finished, so the delay from that
       completion to the tile's presentation must not vary with the
       release time by more than 2 cycles. The 1.0 RTL gives 21 or 22
       cycles, the mutants 21 to 28.
   * - in-flight bits of port 8 not reset
     - ``reset_presented``. Every port presents a descriptor that its core
       has not taken through a core reset. The mutant raises
       ``dispatch_valid[8]`` during the sweep. This kills the form in which
       the port's buffer flags are not reset either. The narrower form that
       the draws of ``function-10`` and ``signoff-eco-a`` made, with only the
       in-flight bits not reset, survives and is equivalent within the
       interface's reset rules (below).
   * - queue 11's round-robin state loaded every cycle
     - ``owner_beat``. The owner takes one descriptor in five cycles while
       each thief of its windows in turn holds ready high. Each thief must
       take 5 descriptors within 400 cycles (interface, Read requests). On
       the mutant port 12 takes none.
   * - queue 9's macro write enable held high
     - ``queues_full``. Every queue is filled to 128 in turn and then
       drained, each tile presented once and in order. The mutant
       overwrites queue 9's head while the queue is full.
   * - slot 5's ``filled`` stuck at 1 in the scoreboard
     - survives, equivalent at the ports: with ``test_mode`` low the
       slot's identity clock runs only while the slot is free, and every
       reader of the slot is qualified by its valid bit.
   * - ``~scene_end`` stuck at 0 in the walker's next-scene logic
     - survives, equivalent in practice: it differs only if the walker
       crosses a word before the read ahead has ended, and a monitor in a
       scratch copy of the RTL saw no such crossing over the whole bench.
   * - queue 7's write gate enable held high
     - survives, equivalent: the extra loads of ``write_word`` are never
       read, since every real write loads it first. From release 1.2 the
       gate activity check (Clock gate activity) fails on it.
   * - ``engine_upper[24]`` stuck at 1 for tag 0
     - survives: it changes only the order in which tag 0's ripe open
       words are written back. No word is lost or written twice, and the
       interface leaves the timing of ``DUP`` against ``CLEAR`` and of
       ``CLEAR`` errors free, so a test would pin one design's timing.

Port 8's in-flight bits, not reset, on their own: the bits shape only the
port's read requests and its owner withdraw at queue 8, never its buffer,
so the mutant could show only through a queue grant. The first reset edge
empties every queue, and the steal compare, two cycles behind the
occupancies, offers no victim from the fourth reset cycle on, so from then
neither the design nor the mutant issues a request. The stale bits shift
out of the four-stage register by the eighth cycle of the reset, and the
requests that they change in its second and third cycles meet empty queues
and are never granted. Core reset lasts at least three cycles, since
``rst_n`` is held low for four (interface, Resets), and no queue receives
a descriptor again until the sweep has ended and software has set
``ENABLE``. A scratch build ran the design and the mutant side by side on
the same inputs over all twelve bench lines, three times (Verilator's
start-up values zero, ones and random, 23 core resets a pass): the
in-flight bits differed in 16, 52 and 40 cycles, always within the first
six cycles of a reset and with every queue empty, and no port output,
grant, arrival or occupancy differed. The same monitor reported output
mismatches at once on the wider form. A reset of one core cycle, outside
the interface, would expose the mutant, and so would a scan capture early
in a reset.

The mutant figures of the 1.0 bench with these tests are those of the
clean-checkout run ``signoff-clean-h`` (run record Sign-off on route-h,
Clean checkout): 28 of 30, and 17 of 20 in control.

Release 1.1
~~~~~~~~~~~

The 1.1 bench is the 1.0 bench with the change of 1.1's commit, which
expects ``CTRL`` to read 0x3 after a write of ones and adds four tests of
``CTRL.STEAL_DISABLE`` (``tb/steal_disable_tests.svh``). The mainline's
bench is the 1.1 bench with ``full_words_every_port`` corrected and in the
run list:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``steal_off_traffic``
     - The bit set during a 3840x2160 frame with some cores slow: every
       later presentation comes from its own queue, save one descriptor a
       port may already hold, stopped cores' queues fill and the others
       wait with ``dispatch_valid`` low, ``STEAL_COUNT`` matches the bench,
       and every tile is dispatched once.
   * - ``steal_off_edges``
     - The bit set and cleared with a thief's ready rising from 3 cycles
       before to 6 after the write takes effect, at ports 0 and 14: every
       steal started up to the boundary is delivered once, none starts
       after it, and steals start again at exactly the cycle the interface
       gives.
   * - ``steal_off_walk``
     - A 3840x2160 frame with stealing off: 4,094 cycles with cores that
       keep up (the 4,100 bound checked), against 4,092 with stealing on.
   * - ``steal_off_resets``
     - A core reset and an APB reset with the bit set and traffic running,
       and an access in the first ``pclk`` cycle after each: after the core
       reset ``CTRL`` reads 0 and stealing is back, after the APB reset it
       reads 0x3, as the interface's Resets has it.

Each test failed on the 1.0 RTL, where the bit does not exist. The
sustained workload with the bit clear gave the same figures on 1.1 as on
1.0 (4,092 and 4,085 cycles, 16,320 tiles, 6,000 steals).

The mainline's RTL is the 1.1 RTL, with the bit made by synthesis. Its
mutant draw (``head-fn1``, run record Mainline after release 1.1) caught 28
of 30, and 18 of 20 in control, and left the four survivors already
answered above: ``engine_upper[24]`` for tag 0, queue 7's write gate,
the walker's ``~scene_end`` and port 8's in-flight bits alone. That run
came before ``full_words_every_port`` was corrected. The CI dry run
``ci-i`` on the corrected bench drew again: 28 of 30, and 17 of 20 in
control, with slot 5's ``filled`` as a fifth survivor, answered above as
well.

Release 1.2's RTL gates each macro clock pin on its port's enable and
narrows the open-word slots' gates (plan, Macro clock gates and Clocks and
resets). Its mutant draw (``fn-r12``: lock, design, bench, coverage and
mutants on the RTL with the macro gates and the first form of the slot
mask gate) caught 27 of 30, and 18 of 20 in control. Besides
``engine_upper[24]``, queue 7's write gate, the walker's ``~scene_end``
and port 8's in-flight bits, all answered above, one new mutant survives:
``write_valid`` stuck at 1 at queue 9's macro ``wen_in``. It is
equivalent now. The macro's write clock is gated on the same
``write_valid``, so the macro sees an edge only when the true enable is
high, and the stuck pin never meets an edge without a write. The bench
passed on the final form of the slot gates (``bench-r12``). The CI dry
run ``ci-k2`` on that RTL drew 26 of 30, the bar, and 18 of 20 in control.
Its survivors are ``engine_upper[24]``, queue 7's write gate, the
stuck ``wen_in`` above, the walker's ``~scene_end``, port 8's in-flight
bits, and one more new one: queue 5's macro read gate with its ``SE`` pin
stuck at 1. That gate then passes every edge, and the macro reads only
where ``ren_in`` is high, so no port changes. The gate activity check
below fails on it, since the gate pulses in every cycle while its test
enable port is low.

Clock gate activity
~~~~~~~~~~~~~~~~~~~

A clock gate held open changes no port, so neither the bench nor the
mutant analysis can see it. ``make gate-activity`` covers this. It binds a
probe into every ``trs_clock_gate`` and ``trs_macro_gate`` instance
(``tests/gates/gate_probe.sv``) and runs the bench's workload run
unchanged in Verilator. The probe counts each gate's clock edges, and the
edges its gated clock passes, from the end of reset outside test mode.
Each gate's open fraction is then compared with ``tests/gates/baseline.tsv``,
which ``scripts/gate_activity.sh --record`` generates. A gate fails when it
is open in every cycle, or when its fraction goes over its baseline by
more than a quarter (at least 0.02). A gate that is open in most cycles
must instead keep half of its closed cycles. Other seeds of the workload
used at most 41% of this allowance. The check also fails on a missing
tool, a failed build, a run without ``BENCH PASS``, and a gate found on
one side only. It runs in CI.

It was seen to fail on three scratch copies of the RTL, each while the
bench still passed: queue 7's write gate enable tied high (open in all
8,896 cycles against 0.115), queue 3's macro write gate tied high (the
same), and queue 7's write gate also opening on the read enable (0.193
against a limit of 0.144). It failed as well on a missing tool, a failed
build, a run without ``BENCH PASS``, a ``BENCH FAIL`` line, unparsed lines
in the log and the baseline, a gate missing on either side and a missing
baseline.

What it cannot judge is listed in its output. A gate that never opens on
the workload (the ports' back gates, and the ring's and scoreboard's gates
of tags 2 and 3) is caught only when held fully open. The walker's spine
gate is open in every cycle of the walk, so the check shows only that it
closes when the block is idle. The check needs a Verilator that reads the
kit's latch table (5.046 here; Debian's 5.032 rejects it), and it measures
the workload run alone.

Pins and outline of a rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GPU top level holds release 1.0's outline, pins and pin order, so
``make signoff`` compares a rebuild's views with ``handoff/1.0/``
(``scripts/compare_views.py``, step ``views_unchanged``). The pin order
tables must be equal line for line, their comment lines aside. The LEFs
must give the same ``SIZE`` and the same pins in the same order, each with
the same direction, use and port shapes (layer and rectangle), but for the
pin shapes that ``handoff/pins_since_1.0.txt`` lists: there the released
LEF must hold the listed old shape and the rebuilt LEF the listed new one,
exactly. It lists one, the ``clk`` pin, 0.064 um tall in 1.0 and 0.032 um
now, on the same centre (integration notes, Pins and power). The
obstructions may differ. A file that cannot be read, a pin without a
direction or shape, or a line within a pin or the list that the script
does not parse fails the comparison.

``tests/views/bad_inputs.sh`` makes bad copies of 1.0's views, each with
one change, and expects the comparison to fail on each: a wider
``SIZE``, the ``clk`` pin moved by one track, its direction turned to
output, the pin renamed, an unparsed statement inside a pin, two rows of
the pin order swapped, and a missing pin order file. With a list of one
change to ``clk``, it expects a pass where the change is made as listed,
and a failure where it is not made, where the pin is drawn otherwise or
moved, and where the list's line lacks a number. It also expects the views
against themselves to pass. It runs in CI. Run by hand on ``handoff/1.0/``,
the comparison failed on each of the eleven bad cases, with the finding
named above, and passed on the views against themselves and on the change
made as listed.

Whole-die DRC
~~~~~~~~~~~~~

The sign-off's ``drc`` runs the flow's KLayout deck on a sample of 10 um
windows of the die, a fifth of them, drawn anew with ``--seed``, so a fault
outside the sample stays unseen. And the deck leaves out some of the
kit's rules, wholly or in part (ASAP7 design rule manual, M1-M3 and M4-M7
design rules):

* M1 to M3, S.2 (25 nm between a tip of at most 36 nm and a side of more
  than 36 nm) and S.5 (31 nm between a tip of 24 to 36 nm and one under
  24 nm). The deck keeps only markers whose two edges fall in one length
  class, so a gap between two classes never gives one.
* M4 to M7, W.3 (no width across the routing direction that is an even
  multiple of the minimum width). The deck tests it only on shapes shorter
  than 0.48 um (M4, M5) or 0.64 um (M6, M7).

``make check-drc`` (``scripts/drc_full.sh``, step ``drc_full`` of ``make
signoff``) stands in for both on the layers that the flow draws, M1 to M9
and V1 to V9. It runs the same deck on the whole die, on a copy of the GDS
with only those layers (``scripts/gds_layers.py``), and
``scripts/own_rules.drc``, these rules as the manual gives them, gaps
measured between facing edges. The kit's standard cells, laid 1 um apart
in one layout (``scripts/kit_cells.py``), go through the same deck on the
same layers: the two rules that they break on their own (the deck's
``M1.S.2`` and ``V1.S.4``) are counted and not judged. Any other marker,
and every marker of the own rules, fails (``scripts/drc_judge.py``), and so
do a missing GDS, deck or tool, a run that ends in an error, and a report
that cannot be read.

The layers below M1 (wells, fins, gates, local interconnect, V0) come from
the kit's cells alone. The deck's rules on them ran for over an hour on
one operation of ``route-q``'s whole die without ending, so they are left
to the sign-off's windows. Run alone, the kit's cells break 11 of the
deck's rules, nine of them on those layers.

``tests/drc/bad_inputs.sh`` writes small layouts (``tests/drc/cases.py``)
On ``route-q`` with its timing ECO (run ``drc-q``), the own rules find
12,640 gaps, all of three rules: M1.S.2 (6,718, 18 to 24 nm) and M1.S.5 (2,959, 18 to
30 nm) where the router's M1 via ends land on cells' pins, and M3.S.2
(2,963, all 21 nm) between the supply grid's via stacks under the M5
straps and signal wires on the next M3 track (run record Layout route-q).
No M4 to M7 shape has an even width. These are listed misses
(``signoff/pending``), so the step fails. The deck's part of the same run
was stopped after 48 minutes in its M3 corner-to-corner rule, before it
ended, so the whole die of ``route-q`` has no result of the deck: the
deck's rules on M1 to M9 and V1 to V9 rest on the sign-off's windows for
it (``signoff-q3`` and ``drc-seed2-q``, which found none). A run that does
not end fails the step as well.

``tests/drc/bad_inputs.sh`` writes small layouts (``tests/drc/cases.py``)
and expects the check to fail on each fault, naming its rule: an M2 tip
20 nm from a side (``M2.S.2``), an M1 tip 22 nm from a side (``M1.S.2``),
M3 tips of 24 and 18 nm 28 nm apart (``M3.S.5``), an M6 shape 64 nm tall
and 0.4 um long, as a pin (the deck's ``M6.W.3``), the same 1 um long
(the own ``M6.W.3``), and a missing GDS. It expects a pass on the layout
without a fault. It runs in CI, and it passed as written here.

Port refill fault
~~~~~~~~~~~~~~~~~

``latency_every_port`` found own-queue refills of 8 cycles at ports 10 and
11. A port asks for a second descriptor before it knows whether the core is
ready, and withdraws the request at the arbiter a cycle later if it was not.
The withdrawn request's reservation stayed counted for four more cycles, so
the next request was taken for a second one and withdrawn in turn, and a
busy core came back to an empty port. The reservation now goes with the
request (``trs_port``). The bench's long-pause phase had taken all its
own-queue samples from this fault, so its refills are now also measured
with cores that take descriptors in pairs. With the old port the run fails
at 8 cycles, with the fixed one every port gives 6 at most.

Gate-level simulations
----------------------

Two short simulations run a netlist of the block in Icarus Verilog
(``iverilog -g2012``). They cover what the bench leaves out: that no control
output stays unknown after reset, and that every scan chain shifts and
captures. Both take the netlist as an argument, so they run on the
synthesized netlist and on the routed one alike.

The cell models are made at run time. ``scripts/cell_models.sh`` copies the
kit's RVT models into the build folder and renames them to the ``_L``,
``_SL`` and ``_SRAM`` cells that the netlist uses (the last only for the
hold repair's delay cells since release 1.2). Logic cells, clock gates, tap and filler
cells come from the kit. The flops come from ``tb/cells/asap7_flops.sv``,
our own models, which switch their output 20 ps after the clock. The kit's
flops switch in the same time step as their clock, and in Icarus a flop
behind a clock gate and a few buffers then takes the new value of the flop
that feeds it. Verilator orders that case correctly, but it has only two
states. The other flops and latches of the kit are left out of the models,
so a netlist that uses one fails to compile instead of racing. The macros
use our own models in ``tb/macros``.

Reset with unknown state
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck.sh NETLIST DIR`` runs ``tb/xcheck_tb.sv``. Every flop and
SRAM word starts unknown. ``clk`` runs at 1.25 ns and ``pclk`` at 10 ns,
offset by 2.3 ns so that their edges never meet. ``scan_en`` and
``test_mode`` are low, valid inputs are low, ready inputs are high and APB is
idle. ``rst_n`` and ``presetn`` are low from time zero and are released at
93.8 ns and 92.1 ns, after about 75 ``clk`` and 9 ``pclk`` edges.

Each output is checked for X or Z in the middle of every cycle of its clock,
from the third edge at which its reset input was seen low, which is the
latest point at which the reset reaches it (Sheridan-TRS interface, section
Resets). The checked outputs are:

* ``scene_ready``, ``dispatch_valid``, ``complete_ready`` and
  ``ring_valid``, on ``clk``;
* ``pready`` and ``pslverr`` on ``pclk``, and ``prdata`` while ``pready``
  is high and through the APB reset, up to the second ``pclk`` edge after
  ``presetn`` rises.

``dispatch_data``, ``ring_tail`` and ``prdata`` outside those cycles may be
unknown, because the interface gives them no value there.

After the sweep the bench polls ``STATUS`` until ``RUNNING`` is set, reads
``ID``, sets ``CTRL.ENABLE`` and sends one 1x1 scene. It compares the
dispatched descriptor and the ring tail with the expected values, returns
the completion and reads ``ERROR`` as zero. The run ends at 717 ns, or
at the 200th problem, and prints ``XCHECK PASS`` or ``XCHECK FAIL``.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_sim.sh NETLIST DIR`` first runs ``scripts/scan_trace.py`` on
the netlist. It follows each ``scan_out`` port back through buffers and
through the ``SI`` pin of each flop to a ``scan_in`` port, and counts the
flops and any inverters on the way. It also follows the clock pin of every
scan flop through clock gates and buffers to ``clk`` or ``pclk``. The trace
fails unless chain ``k`` starts at ``scan_in[k]``, every scan flop sits on
exactly one chain, and chain 23 holds only ``pclk`` flops and the others
only ``clk`` flops. It writes the chain lengths, the flop counts of both
clocks and the order of the flops for the bench.

``tb/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` high and runs both
clocks together at 10 ns. It shifts a pseudo-random pattern into all 24
inputs, a different one into each, for the longest traced chain plus 64
cycles. Each ``scan_out`` must show its own input's bits after exactly the
traced length, inverted when that length (plus any inverters) is odd, for at
least 32 cycles. When it does not, the bench searches every input, latency
and polarity and reports where the bits come from. The latencies of chains
0 to 22 must add up to the number of ``clk`` flops, and that of chain 23 to
the number of ``pclk`` flops.

Then ``scan_en`` falls and both clocks give one capture edge. Every chained
flop must see ``SE`` low and take its ``D`` input, which is read from the
flop's pins just before the edge. The bench prints ``SCAN PASS`` or
``SCAN FAIL``.

Results
~~~~~~~

The first runs used the synthesized netlist and a stitched netlist from an
earlier placement (52,302 cells and 5,032 tap cells, 10,403 scan flops).
On the netlists of ``route-b`` (the RTL freeze) the reset check failed: the
sanity scene's descriptor carried X in bits 44, 52 and 54. Those bits come
from ``u_walker.bin_address``, which had no reset. Synthesis had merged the
load at a scene's start into the address logic, so three of its bits
resolved only through both polarities of their own old value, which
four-state simulation cannot resolve. The walker's position registers are
now cleared in reset (``de7c6d1``), and ``route-c``'s netlists pass.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Simulation
     - Result
     - Run time
   * - stitched, earlier placement
     - reset with unknown state
     - pass, 571 ``clk`` and 69 ``pclk`` samples
     - 15 to 18 s, 6 to 8 s of it compiling
   * - stitched, earlier placement
     - scan shift and capture
     - pass, 23 chains of 448 or 449 flops and one of 85, 10,403 flops
       captured (9,986 with a known ``D``, 5,048 with ``D`` unlike ``SI``)
     - 42 to 54 s for 513 shift cycles, 6 to 8 s of it compiling
   * - ``route-b``, synthesized, globally routed and routed
     - reset with unknown state
     - fail, X in descriptor bits 44, 52 and 54; every control output known
     - 11 to 20 s
   * - ``route-b``, routed
     - scan shift and capture
     - pass
     - 41 s
   * - ``route-c``, synthesized and globally routed
     - reset with unknown state
     - pass, 571 ``clk`` and 69 ``pclk`` samples
     - 12 to 14 s
   * - ``route-c``, globally routed
     - scan shift and capture
     - pass, 10,403 flops captured (9,684 with a known ``D``, 4,881 with
       ``D`` unlike ``SI``)
     - 51 s

Each check was seen to fail on copies of the stitched netlist with one fault
added:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``D`` of the second stage of the core reset synchronizer cut
     - reset check fails, ``clk`` outputs unknown from 3.75 ns
   * - the same on the APB reset synchronizer
     - reset check fails, ``pready`` and ``pslverr`` unknown from 32.3 ns
   * - one flop of chain 5 bypassed
     - trace fails (a flop on no chain), and chain 5 shows its pattern after
       447 cycles, so the latencies add up to 10,317 of 10,318
   * - a flop of chain 7 fed from the middle of chain 8
     - trace fails, and ``scan_out[7]`` shows ``scan_in[8]`` after 549 cycles
   * - ``scan_in[3]`` and ``scan_in[4]`` swapped
     - trace fails, and each output shows the other chain's input
   * - ``SE`` of one flop tied high
     - trace passes, capture fails for that flop

With the tables of the good netlist, so that the trace cannot help, the
bypassed flop and the swapped inputs also fail in simulation alone.

Not covered
~~~~~~~~~~~

* Timing. Both simulations are zero-delay apart from the 20 ps of the flop
  models, and the kit's timing checks are off.
* Values. The reset check looks only for X and Z, apart from its one scene,
  and leaves the values to the bench.
* Unload. Captured values are read at the flops' pins, not shifted out.
* The macros, which are not on the chains and stay unknown through shift.
* A reset in test mode, where both synchronizers are bypassed.

Failing checks
--------------

``full_words_every_port`` runs ``full_words`` and also requires that, in
every cycle in which ``complete_ready`` is low at all four returning ports,
it is high at the twelve idle ports. It was first written from an earlier
wording of the interface, under which ``complete_ready`` fell at every port
while the merge waited for a free word, and then required the idle ports
low, which no design could pass together with the bench's idle-port check.
It now follows the interface (Completions) and passes in the run list. On a
trial RTL that holds every port's ready low while the merge has no credit
left, it fails after the idle-port check has failed at ports 4 to 15 (run
record, Completion ready at idle ports)::

    ERROR cycle 4737: in 11 cycles complete_ready was low at every returning port and low at some of ports 4 to 15, which sent nothing

``open_words`` with 64 words open at once (``+open_words=64``) drops
``complete_ready`` at every port for 33 cycles or more. The interface
bounds the two-a-cycle rate to at most 32 open words, so this is the stated
behaviour, not a failure. With 36 or more words open the scene retires more
than 64 cycles after its last completion, which is the bench's own bound.

The walk figure depends on the bench cores keeping up at the end of a frame.
With cores that take 2 to 8 cycles a tile, seed 1's first frame took 4,109
cycles, because the four cores that receive the last super-tile fell
behind; the workload's cores therefore take 1 to 4 cycles a tile, for which
every seed gives 4,092 to 4,094. The design's own overhead is about 14 cycles
beyond the 4,080 issuing cycles.

Not checked
-----------

* ``prdata`` and ``pslverr`` while ``pready`` is low, which the interface
  leaves open.
* The victim tie-break (lower queue number), which the interface leaves
  open.
* The bounds of 64 cycles on retirement and hold release, of 32 cycles on
  an idle port's ``complete_ready`` and of four grants per other requester
  on fairness are the bench's own, not the interface's.
* The cycle counts of the interface that lie inside the block (the write
  into the scoreboard, the write-back, ``CLEAR`` three cycles after the
  write, hold-back's 16 and 6 cycles, ``ring_valid`` after the older ring
  tail) are asserted by no bench, and the error bits and the earliest ring
  tail only as far as the ports show them (Cycle counts at the ports). They
  were derived from the RTL and measured in a scratch bench that is not in
  the repository.
* The edge at which an APB access ends when its ``psel`` is first sampled at
  or before the edge at which the APB logic leaves its reset (the fifth
  after that edge) is asserted by no bench: the bounds bench holds one
  first sampled at one of the first three edges that sample ``presetn``
  high to four to seven edges after its ``psel`` edge, and one first
  sampled while ``presetn`` is low to eight edges from the first edge that
  samples ``presetn`` high. It was measured in the same scratch bench.
* The kit's layout rules below M1 (wells, fins, gates, local interconnect,
  V0) are checked only in the sign-off's sample of windows, and W.4 of M4
  to M7 (no width that spans an even number of tracks) and the other rules
  that the flow's deck marks as not coded are checked nowhere (Whole-die
  DRC).
* Windows other than 4 were run only in local copies of the top (8 and 16),
  and at 16 one steal-race round is too loose to judge.
* The routed netlist in the gate-level simulations, until ``route-b`` is
  simulated (see ``runs/``).
