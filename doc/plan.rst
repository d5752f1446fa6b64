Sheridan-TRS plan
=================

Sheridan-TRS is the tile render scheduler of the GPU. It takes binned scenes
from the front end, walks each scene's tile grid in a locality order and
feeds 64-bit tile descriptors to the 16 shader cores, one queue per core.
A core whose queue runs dry steals from the fullest queue of its steal
window through a crossbar. A per-tile scoreboard holds a later scene's tile
back until every earlier scene has finished that tile, and the ring manager
returns each scene's parameter buffer once all of its tiles have retired,
oldest scene first. What the ports and registers do is specified in
Sheridan-TRS interface. This document covers how the block is built: its
units, pipelines, clocks, floorplan and budgets.

The block is built in ASAP7 at 800 MHz as one flat level, ``trs``. We keep
it flat because the crossbar is wire-bound and touches every queue. A
partition boundary would cut the steal return, which is the path the access
latency depends on, and the repeated unit (one queue and its port) is only
about 2,000 cells.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - Clock
   * - ``trs``
     - top level, port wiring, resets and test control
     - both
   * - ``trs_intake``
     - scene record buffer, checks, tag and generation allocation
     - clk
   * - ``trs_walker``
     - super-tile and Morton walk, two descriptors a cycle, credits,
       scoreboard word writes and hold-back reads
     - clk
   * - ``trs_scoreboard``
     - four scene bitmaps, open-word slots, write-back engines,
       outstanding counts, sweep
     - clk
   * - ``trs_complete``
     - 16 completion ports with two-entry buffers, merge into two lanes
     - clk
   * - ``trs_queue`` (16)
     - circular FIFO on one two-port macro, read arbiter, credit return
     - clk
   * - ``trs_port`` (16)
     - dispatch buffer, own refill and steal requests, return tracking
     - clk
   * - ``trs_steal``
     - running fullest-queue compare for every port's window
     - clk
   * - ``trs_xbar``
     - read-data crossbar from queues to ports, two register stages
     - clk
   * - ``trs_ring``
     - in-order retirement and the ring tail port
     - clk
   * - ``trs_apb``
     - APB slave and the request/acknowledge crossing
     - pclk
   * - ``trs_regs``
     - control, status, error and counter registers
     - clk
   * - wrappers
     - ``trs_queue_ram``, ``trs_score_ram``, ``trs_clock_gate``,
       ``trs_sync``, ``trs_reset_sync``
     -

The walker feeds the queues over a write spine of two lanes. Each lane
carries a valid bit, a 4-bit queue number and a 64-bit descriptor, from
registers at the walker's output, and each queue takes the lane that names
it. Every pop sends a one-cycle credit pulse back to the walker, which keeps
a credit count of 128 per queue. The spine can therefore be pipelined as
deeply as the floorplan needs without any queue overflowing.

Read pipeline
-------------

Every read, own or stolen, takes the same path, so every word lands at its
port a fixed number of cycles after the request. The edges are counted
after the cycle in which the core raises ``dispatch_ready``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - 1
     - ``dispatch_ready`` at the port
     - port, at the pins
   * - 2
     - request at the queue's arbiter
     - middle band, across the die for a steal
   * - 3
     - grant and head address at the macro
     - macro input pins
   * - 4
     - read data, valid and destination port
     - beside the macro
   * - 5
     - crossbar stage
     - middle band, near the destination port
   * - 6
     - port buffer, so ``dispatch_valid`` is high in cycle 6
     - port, at the pins

A port issues at most one request a cycle. Each request reserves a buffer
entry until its return edge, whether or not a word comes back, so the port
never receives more words than it can hold. The limit is two entries
(presented or reserved) while the core holds ``dispatch_ready`` high and one
while it holds it low. Each queue's arbiter grants one of the requests
registered at edge 2, round-robin, and only if the queue holds a readable
entry. A losing request is dropped without a pop, and the port sees no
valid word at edge 5 and may ask again. A port asks for a steal only while
its own queue (by the occupancy registered at the queue) and its buffer are
both empty and its core holds ``dispatch_ready`` high.

``trs_steal`` keeps, for every port, the fullest queue of its window. The
queues register their occupancy (0 to 128) every cycle, and the compare runs
as a two-stage tree over the window, so the victim is at most three cycles
old when it is used. Ties go to the lower queue number.

Scoreboard
----------

Each of the four tags has one ``fakeram7_256x32`` macro, with word address
``index[12:5]`` and bit ``index[4:0]``. A bit is set while its tile is out
and cleared when its completion is written, so a retired tag's bitmap is all
zero. After reset the four macros are written with zeros, all four in
parallel, in 256 cycles.

Walker accesses
~~~~~~~~~~~~~~~

Because tile indexes are dense, word ``k`` of a scene of ``N`` tiles has all
bits set below ``N - 32k``. While the walker enqueues word ``k-1``, it writes
word ``k`` into its own tag's macro and reads word ``k`` of every older tag
in flight (up to three macros, in parallel). The OR of those reads is the
hold mask for word ``k``. The walker stalls in walk order at a tile whose
hold bit is set. It reads the word again when a write-back of that tag and
word has finished after its last read, or eight cycles after its last read,
whichever comes first. Bits of an older scene only ever clear, so a stale
hold mask can only delay a tile, never release it early. The walker has
priority over the start of a write-back on every macro, so a walk with older
scenes in flight loses no cycle to completions.

Open words and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~

Completions are merged into two lanes and reach the scoreboard at up to two
a cycle. Clearing one bit at a time would cost a read and a write of a
single-port macro for each completion, which is a quarter of the needed
rate. Completions therefore collect in open words: 32 slots, shared by the
four tags, each holding a tag, a word address and a 32-bit mask of pending
clears.

The completion pipeline has two stages.

1. Check. The tag must belong to a started scene that has not retired, the
   generation must match, and the index must be below the walker's count of
   tiles enqueued for that scene. A failure drops the completion as
   ``TAG``, ``GEN`` or ``INDEX``.
2. Merge. Each lane looks up its tag and word among the open slots. On a hit
   the mask bit is set, or the completion is dropped as ``DUP`` if the bit is
   already set. On a miss a free slot is opened with that bit. Two lanes on
   one word share one slot, and the second lane's completion is a ``DUP`` if
   both name the same tile. A bit that a write-back has taken but not yet
   written is still pending, so a repeat of it is a ``DUP`` too and opens no
   slot. When a lane misses and no slot is free, both lanes stall, and the
   stall backs up into the merge.

Each tag has a write-back engine on its macro. An engine takes one of its
tag's slots when the macro is otherwise free, in this order: a slot on the
word the walker is held on, a slot of the oldest tag once its walk has ended,
then the slot that has gone longest without a hit, once that is four cycles
or more or no slot is free. Taking a slot copies its mask into the engine
and frees the slot in the same cycle. A completion that merges into that
slot in that same cycle is added to the copied mask, so no clear is lost, and
later completions for the word open a new slot.

The engine reads the word in one cycle and writes ``read & ~mask`` in the
next, straight from the macro's output, and that write has priority over the
walker. Because the next read of any word comes after the write, no bypass
is needed between back-to-back write-backs of one word. At the write,
``popcount(read & mask)`` is subtracted from the tag's outstanding count, and
each bit of ``mask & ~read`` is a ``CLEAR`` error.

The rate works out as follows. An engine writes back one slot every two
cycles. Under a sustained two completions a cycle on one tag, the slots
waiting for the engine keep collecting hits, so each write-back carries
four clears on average, which is the rate needed. The 16 cores work in at
most 16 different words at once (the four cores of a group share a word
when they run evenly), so 32 shared slots never run out in steady state.
Eight slots per tag, as first planned, would thrash when the cores of one
scene drift into more than eight words.

Retirement
~~~~~~~~~~

Each tag has an outstanding count, loaded with the scene's tile count when
the scene starts. The oldest scene retires when its walk has ended, its
outstanding count is zero, none of the open slots holds its tag and its
engine is idle, and no completion naming its tag is in the check or merge
stage. ``trs_ring`` then offers its parameter end pointer on
``ring_tail``, and frees the tag after the transfer. From retirement on, a
completion naming the tag is dropped as ``TAG``, so a late duplicate can never
open a slot on a tag that is about to be reused.

Completion merge
----------------

Each completion port has a two-entry buffer at its pins, and
``complete_ready`` is registered from its fill level. The merge picks up to
two buffered completions a cycle, round-robin over the ports, and carries
them in two lanes through register stages to the scoreboard in the west
strip.

Clocks and resets
-----------------

``clk`` is the core clock, 1.25 ns, and ``pclk`` the APB clock, 10 ns,
asynchronous to it. ``rst_n`` and ``presetn`` are each synchronized on both
edges by two flip-flops of their own clock. We synchronize the assertion too
because the cores keep running through a reset of this block: an
asynchronously asserted reset would drop ``dispatch_valid`` or
``complete_ready`` at an arbitrary time before a clock edge, which the
cores' port flops could sample half-way. With both edges synchronous, the
reset register gates the four handshake outputs and resets the logic behind
them in the same cycles, and every path from it is timed.

APB accesses cross by a four-phase request and acknowledge, each synchronized
by two flip-flops, with the address, write data and direction held in
``pclk`` registers while the request is high, and the read data and error
held in ``clk`` registers from the take until the request is seen low. The
core domain also sends its running state (out of reset and sweep) to
``pclk``, and the APB domain sends its reset state to ``clk``. The APB side
answers with ``pslverr`` while the core domain is not running, and the core
side takes no request while the APB domain is in reset.

The APB side learns of a core reset two or three ``pclk`` cycles late. Until
then it can raise a request, and it can still answer a read that the core
side took before the reset from the held read data. So after a core reset the
core side arms for a request only once it runs again and has seen the
request low, and the read data registers load during reset and sweep only
once the request is seen low. A request from before the reset is then
answered with ``pslverr`` and never carried out, and a read taken before the
reset is answered with the data it read or with ``pslverr``.

Every clock-gate enable of a register includes the reset, so a gated
register cannot keep its value through a reset. The read data registers of
the APB crossing load during reset and sweep once the request is seen low,
which the APB side makes happen within eight ``pclk`` cycles, long before the
256-cycle sweep ends. The macro clock gates
(Macro clock gates) are the exception, since a macro has no reset state. ``test_mode`` opens every gate through
its test enable and bypasses both reset synchronizers.

A gate's clock pin is clocked ahead of its registers by the gated branch
below it, about 110 ps at the slow corner, so an enable that comes out of a
long cone loses that time. The open-word slots are the case in point. Their
gates open when a merge lane holds a completion and the slot is the first
or last free one, or, for the mask, a lane's tag and word match the slot.
The slot search picks the register inputs, where a mask that gets no bit
keeps its value. Up to release 1.1 the gates opened on every merge cycle
(the identity gate at every free slot), and their branches and flops took
3.3 mW (run record Cells, area and power of route-h). ``route-b`` had the search on the
gate enables and missed setup there by 91.9 ps after extraction.

Clock tree
~~~~~~~~~~

Insertion delay is counted from the ``clk`` port, driven by the
constraints' BUFx2, to every flop clock pin and to both clock pins of every
macro. It is the late arrival of the rising edge at the slow corner, with
propagated clocks and the 5% late derate on cells and wires, so the root
buffer, the clock gates and the port's own driver are all in it. Skew is
the spread of the same arrivals. The figure that counts is the routed
one, on extracted wires (``scripts/check_clocks.tcl`` on the routed
database, and sign-off's clocks check). Before routing, the tree is judged
on parasitics from the global routes (``make check-tree``), with care:
that estimate gives the tree wires the platform's per-layer capacitance,
which has a typical neighbour's coupling in it. On the narrow,
double-spaced tree wires it read the insertion at SS 26 to 31 ps above
the extracted figure (``route-g`` 467.3 against 436.4 ps, ``route-h``
349.0 against 323.0 ps; run record route-h).

``clk`` enters at mid-height on the west edge, and a BUFx16f right at the
pin drives one wire east to the tree builder's first buffer in the middle
of the core. The tree builder starts the ``clk_regs`` tree's delay chain
near the pin, and that chain is moved beside the first buffer, so that
both trees hang on the far end of the one wire. In ``route-f`` the
``clk_regs`` tree left the root near the pin, the wire's stage took
60.9 ps at FF extracted against 23.1 ps estimated, and the links from the
``clk_regs`` tree into the ``clk`` tree lost that difference in hold (run
record Routed ECO on route-f). Repeaters on the wire (``route-g``) cured
that but added 17 ps a stage at SS to every sink (run record route-h).
From there the tree builder makes two H-trees of
SLVT BUFx12f from the middle of the core, one to the 199 clock gates
(clustered four to a buffer within 20 um) and one to the 2,329 ungated
flops. Each gate drives a small tree of its own, whose first buffer sits
beside the gate. The tree builder would put the 20 macros on a tree of
their own, which clocked them well ahead of the flops, so their clock pins
are taken off before the tree is built. Afterwards each macro clock pin
gets its gate beside it, fed from an early net of the ungated tree (Macro
clock gates). The
tree builder's clustering can leave a flop on a leaf buffer far from it
(one scoreboard flop 89 um away in ``route-e``), so a flop more than 25 um
from its leaf buffer moves to the nearest leaf buffer below the same root,
the clock net or its clock gate, when that one is at most half as far
(``grt-stray``: 114 flops moved, run record Floorplan rework).

The gated branches end latest, since they pass a clock gate and two or
three more levels, and the walker's spine gate is the latest of them
because its 109 flops spread over 140 by 57 um. Every other branch is
padded to meet them. Chains of BUFx4f (about 18 ps each) go at the highest
buffer or gate input below which every sink ends early, until each ends
within 26 ps of the latest. Tree nets longer than 20 um and leaf nets
longer than 45 um are routed at the default width with twice the kit's
spacing on M4 to M7. Up to ``route-f`` they were routed 0.12 um wide on M4
and M5 and 0.16 um on M6 and M7, for a fifth of the resistance; but the
kit's extraction rules hold one width a layer, so extraction, and with it
sign-off, reads a wide wire at the default width's resistance (probe in
run record route-g), and the wide wires gave ``route-f`` its only routing
and DRC misses. The tree builder and the padding both estimate clock
wires at 8 ohm/um and 0.18 fF/um, which is what the wide wires came to at
global route; ``route-f``'s tree, balanced on it, met the insertion and
skew targets after extraction. On
``route-d``'s placement this tree gave 297.5 ps of insertion and 33.8 ps of
skew at SS at global route, against 353.7 and 45.5 ps for the tree before
it, and no clock pin over 60 ps of slew at TT (run record Clock tree
insertion delay).

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 1.2 every macro clock pin has a clock gate of its own, enabled
by that port's access: ``rclk`` on the read enable, ``wclk`` on the write
enable and the scoreboard macros' ``clk`` on the chip enable. The kit's
views charge 1.345 pJ on each edge of these pins with no enable condition,
so the 36 pins took about 77.5 mW of ``signoff-h-full``'s 150.1 mW whether
or not a macro was accessed. On that run's workload a queue port was
enabled in 11.4% of the cycles and the scoreboard macros in 3.4% to 16%.
The figure rests on the kit's typical view and is an estimate. A port that
is not enabled keeps its state in the project's models of both macros
(the kit's single-port model turns its output unknown on such an edge,
which gating removes), so the gates change no function, and ``test_mode`` opens them through the test enable like
every other gate. Each enable comes straight from the one that the macro
pin already takes, so the gate adds no logic on the enable's path.

The tree builder would clock these gates early on a tree of their own, so
their clock inputs come off the tree before it is built. Each gate is an
ICGx5 (``trs_macro_gate``), strong enough to drive its pin alone.
Afterwards it moves beside its macro pin in place of release 1.0's
BUFx16f macro driver, and is fed from an early net of the ungated tree. The padding then balances it like any
other branch. A first try kept the x1 gate with a BUFx16f behind it and
fed the write gates only from nets 30 ps earlier still. Only the
top-level nets qualified, the wires to the gates ran up to 173 um, and
the tree's latest sink came to 388 ps on the padding's estimate, against
291 ps with the x5 gate (run record Release 1.2 build). A queue's write clock is balanced 30 ps earlier than the other
sinks (``TRS_MACRO_WRITE_EARLY``, at SS, within half a padding step, so
about 20 ps at FF). Its write data, address and
enable come straight from flops, with over 1 ns of setup slack, and took
1,995 of release 1.0's 3,818 hold buffers, for the 50 ps hold time of the
macro inputs. The earlier clock gives them that margin instead. The read
clocks and the scoreboard clocks stay at the balance target, since the
read enable comes out of the grant logic. The skew budget of 80 ps has to
take the lead on top of the flops' own spread, about 40 ps in ``grt-i``,
and the balance target sits 8 ps under the latest sink, so a write pin
ends some 30 to 50 ps before it. ``grt-k`` read 55.7 ps of skew at SS on
the global routes, with a queue's write clock the earliest sink (run
record Release 1.2 build).

Hold is repaired after the tree with the SDC read again against it. The
macro inputs need 50 ps of hold at every corner, and the HB delay cells,
which the platform's list of unused cells bars with every other ``xp`` cell,
are freed for that repair in the SRAM flavour, the kit's slowest, whose
``HB4xp67`` gives about 42 ps at FF against 29 ps for the LVT one at the
same area. The flow reads only that flavour's buffer library, at both
corners, and bars every other cell of it; synthesis reads none. Since 1.2
took them, the count of hold buffers fell by 3.6% on the same tree (run
record Release 1.2 build, ``g-n``), because it follows the endpoints to
repair more than the delay that each needs. Functional paths are repaired to 15 ps of margin,
the loss measured from the estimate to extraction. Scan shift paths, links
of a few um from one flop to the next, are repaired to 8 ps of their own:
at 15 ps most links within one leaf took a delay cell, and they were two
thirds of all hold buffers (run record Hold buffers by class). The repair
after global routing keeps the same two margins. The routed ECO, which
times the extracted wires as sign-off does, repairs every path to 5 ps.

Scan
----

The block is full scan with clock gating. Chains stay in one clock domain,
hold at most 600 flip-flops and never end on a synchronizer's first stage.
Chains 0 to 22 are on ``clk`` and chain 23 on ``pclk``. The scan ports stand
in the RTL, and ``scan_out`` is tied low there until stitching.

After floorplanning every plain flop becomes its scan twin (SDFH, with the
same drive and Vt), and ``scan_en`` fans out through two levels of
inverters, 48 flops to an inverter and 24 inverters to a second one. Inverters
are used because timing-driven placement removes every buffer before it
starts. The chains are stitched by location after global placement. The
10,318 ``clk`` flops are cut into 23 horizontal bands of equal count (448 or
449 flops). Each chain runs east along the lower half of its band and back
west along the upper half, so both its ends lie near the scan pins on the
west edge. Chain 23 holds the 85 ``pclk`` flops. SDFH has only an inverting
output, so every stage inverts. Each scan port has a buffer of its own:
a ``scan_in`` buffer at the chain's first flop, a ``scan_out`` buffer at its
pin. The ``scan_out`` pins sit together at the south end of the west edge,
and a chain's last flop can lie up to 130 um further north. Had the buffer
stood at that flop, the wire to the pin would be outside every path of the
hand-off's timing model and would count there only as a load on the buffer
(see the integration notes, Timing models).

The flow leaves ``scan_en`` free, so the shift paths get hold repair
together with the functional paths, and holds ``test_mode`` low. The
``shift`` mode holds ``scan_en``, ``test_mode`` and both resets high, so
only the shift paths are timed there.

The resizer takes a net held by case analysis for a constant and never
buffers it, which left ``test_mode`` driving all 199 clock-gate test enables
and the reset bypasses from the port (a 4 ns edge). After the tree the
flow lifts the case analysis for one ``repair_design`` and sets it again
before any timing repair. With
``test_mode`` free the timer would also time paths through the test arms of
the reset bypasses, which neither mode can reach.

Routed ECO
----------

A change to a block that is already at the GPU top level is drawn on its
routed database, so that every other cell and wire stays as it is. The
stage is ``eco/stage.tcl``, run by ``make eco EDITS=<script>``. It reads the
routed database, starts the global router in its incremental mode, and
then runs the change's own edit script. That script finds the cells that
it needs by their netlist names, adds cells and nets, connects pins
(``add_cell``, ``new_net``, ``hook``, or ``reroute`` for a metal-only fix,
which only names the nets to route again) and places each new cell with
``place_cell``. The stage then routes the changed nets and writes the
database, and the flow's own final steps extract it and write the netlist
and GDS in a flow variant of their own (``ECO_VARIANT``, ``change`` by
default). The stage routes on 8 threads whatever ``THREADS`` says, since
the router's result depends on its thread count.

Release 1.2 uses the stage for its last timing misses. ``make signoff``
runs ``make timing-eco`` after the flow: the edits that ``TIMING_EDITS`` in
the Makefile names (``eco/timing-route-p.tcl``) on the flow's routed
database, into the flow variant ``eco``. That variant is the release's
routed database: the sign-off's ``[files]``, the views and the own checks
take it (``make print-variant`` names it). The edits put a delay cell
before the scan inputs of five flops whose hold slack at FF was under 5 ps
(run record Release 1.2 build, Timing ECO of route-p). The edits are tied
to one routed netlist's names, so a new layout needs its own:
``eco/timing-1.2.tcl`` served ``route-n`` and runs in ``make signoff`` at
``923a8d4``.

``place_cell`` puts a cell on the fill sites nearest to its anchor, within
20 um, where no wire of another net crosses on M1 or M2 and a site stays
clear at each end. The router cannot move those wires, so a cell under them
would short to them or find no access to its pins. The fill around it is
placed again at the end.

The routing holds every unchanged net. In its first pass the detailed
router rips up and routes again every regular net of each region that it
works on, so each unchanged net's wire is detached and kept while its
shapes stand in as special wiring, and its guides are cleared. Within 1 um
of the changed nets' global routes the held shapes stand in as
obstructions instead, since the router keeps the corner-to-corner spacing
of M2 and M3 to obstructions but not to special wiring. The held shapes
include each wire's patches, which the wire path iterator leaves out and
which the stage reads from the wire's opcodes. The start's access points
are cleared, since the router writes its own and stopped with a
segmentation fault on stale ones. After the detailed route the obstructions
go, every held net gets its own wire back, and the stage stops if a changed
net has no wire.

An ECO release is signed off with a configuration of its own whose
``[frozen]`` table names the start database and keeps its ports, pins, pin
order, outline and placement, and whose goals bound the cells added, moved
and removed and the nets routed again. Release 1.1's configuration, at its
commit, is the example. The stage's regression case is release 1.1's own
edit script, ``tests/eco/steal_disable.tcl``, run on release 1.0's routed
database by ``make eco-regression RELEASE_1_0_DB=<6_final.odb>``. It must
give release 1.1's routed DEF, whose SHA-256 is in
``tests/eco/steal_disable.sha256``.

The flow first had a whole-die ECO stage before fill (``flow/eco.tcl``,
``make finish TRS_ECO=1``), which repaired the extracted timing and routed
the changed nets among all the others. It never finished a run: on
``route-f`` each detailed-route pass took about 40 minutes, and the router
stopped three times on pins without access points (run record First
routes, Routed ECO on route-f). It was removed once the held-net method had
routed release 1.1.

Release 1.1 ECO
---------------

Release 1.1 adds ``CTRL.STEAL_DISABLE`` (interface, Stealing off). Release
1.0 was already at the GPU top level when the change came, so 1.1 is a
functional ECO on 1.0's routed database. At 1.1's commit the 1.0 RTL,
constraints and flow stood as they were, the RTL and testbench changes
were patches in ``eco/`` applied to a copy of the 1.0 sources, and
``eco/steal_disable.tcl`` drew the change on the database. The mainline
now carries the change in ``rtl/`` and ``tb/``, where synthesis makes the
logic that the ECO drew by hand, and the ECO's edits are the routed ECO
stage's regression case (above).

In the RTL, the bit is one more register in ``trs_regs``, written with
``ENABLE`` and read back at bit 1 of ``CTRL``, and ``trs_steal`` clears each
window's ``victim_valid`` while it is set. The victim registers recompute
every cycle from the first stage, so they keep no state that the bit could
spoil, and a steal that a port has already asked for runs through the
queue and the crossbar as before.

The ECO drew that change by hand in the database. No tool computes a
functional patch, and sign-off's equivalence check held the result against
the patched RTL, synthesized on its own. The cells are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Place
   * - register (``SDFHx1``, scan flop)
     - 1
     - beside the ``CTRL.ENABLE`` flop, on its clock leaf, scan enable and
       chain (ahead of it)
   * - next state (``INV``, ``NAND2``, ``OA211``), the same form as
       ``ENABLE``'s, on its write strobe and reset term
     - 3
     - beside the register
   * - read-back (``INV``, ``AND5``, ``OR2``) into ``response_data[1]``
     - 3
     - beside the register
   * - ``BUFx4f`` repeaters on the run to the steal compare
     - 3
     - beside the register, halfway, and at the victims' centre
   * - ``AND2`` at each window's ``victim_valid`` input
     - 7
     - beside each victim register
   * - total
     - 17
     -

The register sits at the west edge with the rest of ``trs_regs``, and the
victim registers lie 130 to 190 um east of it, at mid-height. The register
drives only its local loads and the first repeater, and the run across the
middle band is split in three. With one ``BUFx4f`` over the whole run, the
far gates saw 373 ps of slew at SS against the 320 ps allowed (run record
Release 1.1 ECO). The path has a whole cycle, 1.25 ns, against a few
hundred picoseconds of wire and gates, and its hold is the same flop to
flop as any other in the core clock.

The ECO's own targets, which its sign-off configuration held as goals on
the frozen figures, followed from that list. Cells added is at most 20: the
17 above, with room for a few hold cells if timing asks for them. No 1.0
cell moves or goes (0 and 0): each new cell takes sites held by fill, and
the fill around it is placed again. Nets routed again is at most 40: the
17 new nets and the 18 existing nets that gain or lose a pin (the clock
leaf, the scan enable and the chain link, the write strobe, the reset term,
the write data, the three address bits, the read decode, the read-back
input and the seven victim inputs), 35 in all.

The routing kept every other wire, by the method of the routed ECO stage
(above), which was first written for this change.

Floorplan
---------

The outline is a rectangle 1.6 wide to 1 tall. Its core area is the
synthesized standard-cell area, with every flip-flop counted at its scan
size, plus the 5,899 um2 of the 20 macros, divided by a starting
utilization of 0.48. The outline was computed from the synthesized netlist
until RTL freeze, and is now fixed in the flow's configuration:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 219.456 um
     - 137.160 um
     - 30,101 um2
   * - core
     - 217.296 um (1.080 to 218.376)
     - 135.000 um (1.080 to 136.080)
     - 29,335 um2

The derivation:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 7,828 um2
     - first placement run (``build/flow/real``), scan sizes
   * - core area
     - 28,597 um2
     - (7,828 + 5,899) / 0.48
   * - die
     - 219.5 x 137.2 um
     - 1.6 to 1, four rows of margin on every side
   * - core
     - 217.3 x 135.0 um
     - rows rounded to whole multiples, so 46.8% at the start
   * - west strip
     - 50 um
     - intake, walker, scoreboard macros and slots, ring, APB and the completion merge
   * - queue columns
     - 8 x 20.9 um
     - (217.3 - 50) / 8
   * - pair channel
     - 25.1 um, 21.1 um of rows
     - two columns less two 8.36 um macros, less the 2 um halos
   * - middle band
     - 63.8 um
     - 135.0 less two 33.6 um queue macros and their halos

The specification planned about 48,000 placed cells. The block as built is
larger, because the steal window already stands at its smallest, 4, and the
scoreboard's 32 shared open-word slots (about 1,500 flops with their
compare logic) came after the first estimate. ``route-e`` counts 51,325
cells after synthesis, 57,882 placed with the scan, port and timing buffers
of placement, and 62,564 after the clock tree and the hold repair, of which
6,807 are hold buffers. Its cells fill 52.0% of the core with the macros
and taps.

Column ``k`` holds queue ``k`` against the north edge and queue ``8+k``
against the south edge, under its cores' pins. The queue macros stand in
mirrored pairs (columns 0 and 1, 2 and 3, and so on), so that the pins of
both macros of a pair face one shared channel. Only the pin registers and
the registers at the macro pins belong in the channel, together with the
hold buffers that the macro inputs need at the fast corner. The rest of the
port and queue logic, the crossbar, the steal compare and the walker's write
spine are placed in the middle band. The four scoreboard macros stand in
two pairs on the east side of the west strip, tags 0 and 1 against the north
edge and tags 2 and 3 against the south edge, like a column of their own
beside queues 0 and 8. The macros of a pair face their pins into a shared
12 um channel. The middle of the strip, 51 um high, stays open, so the
intake, walker, slot and merge logic placed there meet the middle band along
its whole height.

The first layout had the scoreboard macros in a 2 x 2 block at mid-height,
which left only the 12 um gap between its pairs as a way from the strip into
the middle band. Its global route needed the router's reserve cut to 5% on
M4 to M7 to clear overflow between the macros and the strip's east edge, and
the worst setup paths ran through the same place (``route-b``, run record
First routes). With the pairs at the edges the global route has no overflow
at a 15% reserve (``fp-a``, run record Floorplan rework). With the wide
clock wires, the one stray clock flop above needed the reserve at 5% again
(``route-e``); with stray flops moved, M4 to M7 keep 12% (``grt-stray``).
Since ``route-g``, M2 keeps 45% and M3 35% (25% before), which moves a
fifth of M2's demand to M4 to M7, away from the cells' pin access, with no
overflow (run record route-g).

The cores' 84 pins each are grouped over their column, north for cores 0 to
7 and south for 8 to 15, in core order from west to east, on M5 and M7. The
west edge carries, from north to south, APB, ``pclk``, ``presetn``, ``clk``
at mid-height, ``rst_n``, scene intake, ring tail and the test ports, on M4
and M6. The macros block M1 to M4 only, so the core pins reach the channels
over the queue macros on M5 and above.

Power grid
----------

The GPU's grid lands on the block's own M8 and M9 straps, which are its
supply pins. Signals route on M2 to M7, so M8 and M9 cost no tracks and are
dense, while the straps on M5 to M7 are kept to what the current needs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical, under every second M9 pair, and one pair over each macro
     - 0.544 um
     - 21.6 um
   * - M8
     - horizontal, supply pins
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical, supply pins
     - 1.6 um
     - 10.8 um

Each macro gets M5 straps every 2.7 um, landing on its M4 supply stripes and
joined to the M6 straps above, and a pair of M7 straps over its middle,
joined down to M6 and up to M8. The last M9 pair ends 2.7 um from the east
edge.

A queue macro draws about 10 mA in sign-off's analysis, far more than the
cells around it. With the first grid (M7, M8 and M9 every
21.6 um, no M7 east of x 199 um) queue 7's current ran 17.5 um sideways on
the M6 straps, and sign-off read 6.97% of drop there on ``route-b``. The
estimate of ``scripts/ir_estimate.tcl``, scaled to sign-off, reads 1.39% on
VDD and 1.21% on VSS at the worst macro with this grid on ``route-d``'s
placement, against 6.96% and 5.99% with the first (run record Power grid
and static IR drop). The specification allows 3% per rail.

Power
-----

Sign-off computes power at TT on the final netlist with the activity of
the bench's sustained workload. Release 1.0 drew 150.1 mW
(``signoff-h-full``). Of that, 56 mW is the specification's fixed figure
for the 20 macros, 80.1 mW the macros' own views, almost all of it
clock-pin energy, and 13.96 mW the standard cells, 7.53 mW of it in the
clock network (run record Cells, area and power of route-h). Release 1.2
gates the macro clocks (Macro clock gates), gives each queue macro one tie
cell for its 64 write-mask pins in place of 64, and leaves out the tree
builder's 916 dummy loads. Its goals are at most 110 mW in all and 13.0 mW
in standard cells, 56,000 placed cells and 8,750 um2 of cell area, at
least 40 ps of setup slack at SS and 4 ps of hold slack at FF, and at most
2,000 hold buffers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - How it is met
   * - clock
     - 1.25 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 10 ps hold
       uncertainty
     - every unit registers its outputs, and every wire across the die has
       a register stage of its own
   * - insertion delay and skew
     - at most 350 ps and 80 ps
     - a root buffer at the mid-height west pin and one wire to the
       middle of the core, then an H-tree of SLVT
       BUFx12f over the whole core, with the gated branches balanced against
       the free registers and each macro pin on its own gate at leaf
       depth, a queue's write clock 30 ps early (Clock tree); the
       farthest sink is about 217 um east and 67 um off the pin's row
   * - port registers
     - within 30 ps of their mean arrival
     - port registers sit beside their pins and hang on the leaf level of
       the tree
   * - access latency
     - 7 cycles
     - 6 by the read pipeline, for the own queue and the farthest queue of
       the window alike, with one cycle in hand
   * - completions
     - two a cycle
     - two merge lanes and 32 shared open-word slots; an engine writes one
       slot back every two cycles, and waiting slots gather four clears on
       average
   * - walk
     - 4,100 cycles for a 3840x2160 frame
     - 8,160 tiles at two a cycle is 4,080 issuing cycles, and the record
       register, scene start, spine, queue write and the six-cycle fetch add
       about 12 more
   * - Vt mix
     - SLVT at most 32% of cells
     - LVT first in the library list, SLVT only where repair needs it, the
       SRAM flavour only for the hold repair's delay cells

Protocol model
--------------

The scoreboard, the in-order retirement and the tag reuse form the block's
ordering protocol. We check it with two Murphi models under rumur, at the
smallest size at which requests collide: two tags, three scenes of two tiles,
and two cores. Three scenes on two tags reuse one tag once, with its
generation flipped. ``make model`` runs both through ``model/run_models.sh``,
outside CI.

``model/murphi/trs_messages.m`` follows the messages. Scene records arrive
and take tags in order, the walker enqueues tiles and holds a tile back while
an older scene's bit for it is set, and cores take tiles from their own queue
or steal them. Completions are checked as in the Completions table of
Sheridan-TRS interface and written later, in any order. The oldest scene
retires, and its ring tail transfer frees the tag. A core may send its last
completion again at any time, and a record may be oversize. One of the two
start states allows a core-domain reset, across which the cores keep their
tiles.

``model/murphi/trs_scoreboard.m`` follows the Scoreboard section one clock
cycle at a time. It has one macro port per tag, the walker's word write and
older-tag reads a word ahead, the hold mask and its re-reads, the check and
merge stages of the two lanes, two open-word slots for both tags, the
engines' choice of slot, the take with a merge in the same cycle, the
engines' read and write with priority over the walker, the outstanding counts
and retirement.
Two tiles allow two word layouts, and one run checks both. With both tiles in
one word, the lanes and an engine meet on one word. With one tile per word,
the two slots run out and the walker reads a word ahead while it enqueues.

Both models check that:

* no tile of a later scene is enqueued before the same tile of every older
  scene in flight has had its completion written,
* a tile that is out sits in exactly one queue or core, and the bitmap and
  the outstanding count hold exactly the tiles not yet written,
* a real completion is never dropped or lost, and no other completion clears
  a bit,
* ring tails leave in acceptance order, and never while a tile of their
  scene is out,
* a reused tag starts with a clear bitmap,
* from every reachable state all scenes can still return their ring tails,
  and no state is stuck.

Cover points make sure that each collision is reached, for example a
completion that merges into a slot in the cycle its engine takes it, both
lanes stalling for want of a slot, a walker read waiting for a write-back,
each of the engines' priorities and every error type except ``INDEX``. A
cover point that is never reached fails the run, and so does a model that
reports an error, does not finish or runs past five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``trs_messages``
     - 55,430
     - 273,020
     - 1 s
   * - ``trs_scoreboard``
     - 328,802
     - 1,086,131
     - 97 s

The figures are from one run of ``make model`` with rumur 2025.02.02, GCC
12.4 and four checker threads, on a 15-core machine that was running other jobs. Most of the scoreboard
model's time goes into the liveness proof.

To confirm that the checks bite, each model was also run on a copy with a
planted fault. When a taken slot is freed without the completion that merged
into it in the same cycle, the scoreboard model reports a lost clear on a
trace of nine cycles. When the oldest scene retires before its outstanding
count reaches zero, the messages model reports a ring tail that passes a
scene with a tile out, after seven steps.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has the error register or its counter, and error types are only
covered, not checked. ``INDEX`` is never reached, because the completions it
stops (a duplicate after two reuses of a tag, or one from before a reset) are
outside the models' rules. The messages model has no timing, no records of a
different grid and no steal window (there are two queues). The scoreboard
model has no completion port buffers (a core writes its lane's check stage
directly), so it does not see a repeat that waits in a port buffer while its
first copy's write-back overtakes it. It has no resets, sweep or oversize records, and at most one duplicate
completion in flight. Its scenes have at most two words, so the walker's own
word write is never held up by a write-back of its own tag. A scoreboard model
of three tiles runs past five minutes. The design, unlike the models, counts a
``DUP`` of a bit that is already in its slot as a hit for the slot's age, so
repeats of a waiting tile hold its word back unless the walker is held on
that word (Sheridan-TRS interface, Completions).

What the models found
~~~~~~~~~~~~~~~~~~~~~

*Retirement and the completion stages.* With retirement as first planned
(walk ended, outstanding count zero, no open slot, engine idle), a duplicate
that passes the check in the cycle in which its scene retires opens a slot on
the retired tag one cycle later. The ring tail transfer frees the tag, the
next scene on it writes its word, and four cycles later the engine takes the
stale slot and clears that scene's bit before the tile is even dispatched.
That scene could then return its ring tail with the tile still out, and a
later scene's copy of the tile would be released early. The shortest trace is
17 cycles. Retirement therefore also waits until no completion naming the tag
is between the check and the slots, which in this design means the check and
merge stages.

*A bit in an engine is still pending.* When the merge looks only at the open
slots, a repeat can reach the scoreboard while its first copy is in the
engine, after the engine has freed the slot. It then opens a new slot and is
dropped as ``CLEAR`` at its write-back, although the first copy had not been
written when it arrived. The merge therefore also treats a bit in its tag's
engine mask, on the same word, as pending, so that repeat is a ``DUP``. A
repeat that reaches the scoreboard after its first copy was written is still
a ``CLEAR`` (Sheridan-TRS interface, Completions).

*Duplicates across a core-domain reset.* The generation bits restart at zero,
so the first scene on tag 0 after a reset has the same tag and generation as
the scene before it. If a core returned its pre-reset tile while ``ENABLE``
was clear and sends that completion again after software has set ``ENABLE``,
the block takes it for the new scene's and clears the new scene's bit. The
block cannot detect this. Software sets ``ENABLE`` only once no core holds a
tile from before the reset and none will send a completion from before the
reset again.

Each finding is a directed testbench case: a duplicate swept over the cycles
around its scene's retirement, with the tag's next scene checked for a
premature ring tail; the same completion twice in a row while its word is
being written back, with nothing else in flight so that the repeat reaches
the scoreboard before that write, expecting ``DUP``; and a pre-reset completion returned
while ``ENABLE`` is clear, expecting ``TAG``.

Rules settled for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the models needed these rules, which the models use as stated:

* The check stage checks a completion in the cycle in which it leaves the
  stage. A completion held there by a stall is checked again.
* Both lanes stall when their misses need more slots than are free, including
  two misses on two words with one slot free. The slot count must therefore be
  at least the number of lanes; with one slot the model deadlocks. An engine's
  early take stays "no slot is free", so with one slot free a stall lasts until
  an occupied slot has gone four cycles without a hit.
* Two lanes that miss on one word share one new slot. A slot freed by a take
  can be opened again from the next cycle. A ``DUP`` is not a hit for a slot's
  age.
* The slot on the word the walker is held on means a slot of an older tag on
  the held tile's word. Within one priority, the slot that has gone longest
  without a hit goes first, then the lower slot number. An engine serves the
  slots of its tag whether or not the tag is in flight.
* The walker reads a word of every older tag in one cycle, and waits while any
  of those macros is in a write-back's write. It uses the read data from the
  next cycle, and enqueues a tile from the cycle after its word has been both
  written and read.
* The walker reads its held word again in the cycle after an older tag's
  write-back of that word is written, if that write came after its last read
  of the word, or eight cycles after that read.
* Retirement is registered, so ``TAG`` drops and ``ring_valid`` start in the
  next cycle. The tag is free from the cycle after its ring tail transfer, and
  a waiting record can start in that cycle.
