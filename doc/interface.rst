Sheridan-TRS interface
======================

This is what the block shows at its ports and registers. It is written so
that a testbench can check the block from it alone. Sizes, floorplan and
clocking are in the plan (Sheridan-TRS plan).

The block takes binned scenes, walks each scene's tile grid and hands 64-bit
tile descriptors to 16 shader cores, one dispatch port each. Each core has a
queue of its own, and a core whose queue runs dry takes work from another
queue of its steal window. A core returns each tile on its completion port
when it has rendered it. A later scene's tile is held back until every
earlier scene in flight has had that tile completed, and each scene's
parameter-buffer end pointer is returned on the ring tail port once all of
its tiles have completed, oldest scene first.

Ports
-----

All transfers are valid/ready: a transfer takes place at a rising clock edge
at which both are high. A valid, once high, stays high with its data stable
until the transfer, except through a reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core-domain reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB-domain reset, active low
   * - ``scene_valid``, ``scene_ready``, ``scene_data``
     - 1, 1, 128
     - in, out, in
     - clk
     - scene intake
   * - ``dispatch_valid``, ``dispatch_ready``, ``dispatch_data``
     - 16, 16, 1024
     - out, in, out
     - clk
     - one dispatch port per core
   * - ``complete_valid``, ``complete_ready``, ``complete_data``
     - 16, 16, 256
     - in, out, in
     - clk
     - one completion port per core
   * - ``ring_valid``, ``ring_ready``, ``ring_tail``
     - 1, 1, 32
     - out, in, out
     - clk
     - parameter-buffer tail to the memory manager
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - 1, 1, 1, 12, 32
     - in
     - pclk
     - APB request
   * - ``prdata``, ``pready``, ``pslverr``
     - 32, 1, 1
     - out
     - pclk
     - APB response
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     -
     - scan shift enable, test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - 24, 24
     - in, out
     -
     - scan chains 0 to 22 on ``clk``, chain 23 on ``pclk``

Core ``n`` uses bit ``n`` of each valid and ready vector, bits
``64n+63:64n`` of ``dispatch_data`` and bits ``16n+15:16n`` of
``complete_data``.

Scene record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - bin table base
   * - 63:32
     - parameter-buffer end pointer
   * - 70:64
     - grid width in tiles, less one
   * - 78:72
     - grid height in tiles, less one
   * - others
     - reserved, ignored

A scene of ``W`` by ``H`` tiles has ``W*H`` tiles. A record with more than
8,192 tiles is oversize.

Tile descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 12:0
     - tile index
     - the tile's position in the walk order, counting valid tiles only
   * - 14:13
     - scene tag
     - tag given to the scene at intake
   * - 15
     - generation
     - generation of the tag for this scene
   * - 22:16
     - tile x
     - column in tiles
   * - 29:23
     - tile y
     - row in tiles
   * - 30
     - first
     - set on tile index 0
   * - 31
     - last
     - set on the scene's last tile
   * - 63:32
     - bin address
     - bin table base plus 64 times the tile index, modulo 2^32

The completion word is bits 15:0 of a descriptor, sent back unchanged by the
core that rendered the tile.

Walk order
----------

Super-tiles are 8 by 8 tiles. A grid of ``W`` by ``H`` tiles has
``SW = ceil(W/8)`` columns and ``SH = ceil(H/8)`` rows of super-tiles,
numbered in raster order, ``s = sy*SW + sx``. Super-tile ``s`` goes to core
group ``g = s mod 4``, which is cores ``4g`` to ``4g+3``.

Inside a super-tile, tiles are taken in Morton order with y in the odd bits:
the 6-bit code ``m`` gives ``x = {m[4], m[2], m[0]}`` and
``y = {m[5], m[3], m[1]}`` within the super-tile. A code is valid when its
tile lies inside the grid. The ``j``-th valid tile of the super-tile (from 0)
goes to core ``4g + (j mod 4)``. The tile index counts valid tiles over the
whole walk, so it runs from 0 to ``W*H-1``. For example, the 1x1 grid has one
tile, index 0, sent to core 0 with first and last set; in a 16x8 grid, tile
(8,0) is the first tile of super-tile 1 and goes to core 4 with index 64.

Walk rate
~~~~~~~~~

The walker looks at two codes each cycle and enqueues the valid ones, up to
two descriptors a cycle, which always go to two different queues. It ends a
super-tile at its last valid code, which is the code of tile
``(xl-1, yl-1)`` where ``xl`` and ``yl`` are the columns and rows of the
super-tile that lie inside the grid, and starts the next one in the next
cycle. A super-tile therefore takes ``ceil((c+1)/2)`` cycles with ``c`` that
last code, and at most 32. A 3840x2160 frame (120 by 68 tiles) has 8,160
tiles and every super-tile's valid codes are contiguous from 0, so it is
walked in 4,080 issuing cycles. The walker also stalls, in walk order, for
queue space, for hold-back (below) and for its scoreboard accesses. It
moves its two codes together, so when one tile of a pair waits (for
hold-back or for space in its queue), the other waits with it, even if it
comes first. The
whole walk of a 3840x2160 frame, counted from the cycle in which its record
is accepted (or the previous frame's last descriptor is taken at a port,
if later) to the cycle in which its last descriptor is taken at a port,
takes at most 4,100 cycles when the cores keep up.

Scene intake and tags
---------------------

``scene_ready`` is high when the core domain is running (out of reset and
sweep, see Resets), the enable bit ``CTRL.ENABLE`` is set and the intake's
one-record buffer is empty. A record in that buffer starts when all of these
hold:

* fewer than four scenes are in flight;
* the walker has enqueued every tile of the previous scene;
* no scene is in flight, or the record's grid equals the grid of the last
  scene that started and was not oversize (1x1 after reset), or the record
  is oversize.

A record whose grid differs from the scenes in flight therefore waits in the
buffer, holding ``scene_ready`` low, until they have all retired. Scenes
start, walk and retire in the order of their acceptance.

A starting scene takes the next tag in the order 0, 1, 2, 3, 0, and so on.
Each tag has a generation bit, zero after reset, which flips each time the
tag is freed. A scene is in flight from its start until its ring tail
transfer.

An oversize record is accepted and, when it starts, sets ``ERROR.SIZE`` and
counts once in ``ERROR_COUNT``. It takes a tag, enqueues no tile and retires in order like any
other scene, because its parameter buffer was already allocated. It does not
change the grid that later records are compared against.

Dispatch
--------

Each port ``n`` presents descriptors on ``dispatch_valid[n]`` and
``dispatch_data[n]``. Every descriptor that the walker enqueues is
dispatched exactly once, at one port, unless a reset of the core domain
intervenes. The walker puts a tile into the queue of the core that the walk
order names. Queue ``n`` holds up to 128 descriptors, in order.

The port of core ``n`` takes from its own queue, and steals from the queue
of another core when its own queue and its buffer are both empty and its
core holds ``dispatch_ready`` high. It steals from the fullest queue, by a
recent occupancy, among the queues of its steal window. The window of core
``n`` is the columns ``a`` to ``a + STEAL_WINDOW/2 - 1`` on both edges, where
column ``c = n mod 8``, ``a = min(max(c - STEAL_WINDOW/4, 0), 8 - STEAL_WINDOW/2)``
with ``STEAL_WINDOW/4`` rounded down,
and column ``k`` holds queues ``k`` and ``8+k``. ``STEAL_WINDOW`` is 4 in this
block, so core 0's window is queues 0, 1, 8 and 9, core 7's is queues 6, 7,
14 and 15, and core 13's is queues 4, 5, 12 and 13. The block's ``ID``
register gives the value, and the design takes any even value from 4 to 16
(at 8, core 0's window is queues 0 to 3 and 8 to 11).

Every queue pops from its head, so the descriptors of one queue leave it in
the order in which they were enqueued. A descriptor may be presented at any
port whose window holds its queue. Which thief wins, and whether the owner or
a thief takes the head first, is free. The bench must accept any such
choice.

A port holds at most two descriptors, the one it presents and one behind
it. It asks for a second only in a cycle in which its core holds
``dispatch_ready`` high, and withdraws the request at its own queue if the
core had dropped ready in that cycle. So a core that keeps
``dispatch_ready`` low has at most one descriptor committed to it, and the
rest of its queue stays open to thieves. A core that drops ready while a
request is already on its way (up to five cycles) can still find a second
descriptor committed, and so can a core that drops ready in the cycle after
its port has asked for a steal, because steals are not withdrawn. Descriptors at one port are presented in the order in
which they were fetched.

Stealing off
~~~~~~~~~~~~

Release 1.1 adds ``CTRL.STEAL_DISABLE`` so that software can keep every core
on its own queue, to debug a scene or to measure the walk order. While the
bit is set, no port starts a steal. Each core then takes descriptors only
from its own queue, a core whose own queue is empty waits with
``dispatch_valid`` low however full the other queues are, and
``STEAL_COUNT`` advances only for steals that started before. Everything
else, the walk, the queues and the latency of a port's own queue, is
unchanged.

The bit changes at the ``clk`` edge that ends the cycle in which the core
side takes the write, the same edge at which it acknowledges the access, so
the change is in place before the write's ``pready``. A port starts a steal
in a cycle only if the bit was clear in the cycle before. So the last steal
that can start after a write that sets the bit starts in the first cycle
in which the bit reads one, and no steal starts once the write has
completed on APB.

A steal that has started is never cancelled by the bit. Its read request
reaches the victim's queue as usual, and if it is granted the descriptor
arrives at the port five cycles after the request, is presented and taken
once, and counts in ``STEAL_COUNT`` when it is taken. If it is refused, or
finds the queue empty, nothing is popped and the descriptor stays in its
queue. No descriptor is lost or dispatched twice whenever the bit is set or
cleared.

When the bit is cleared, a port may start a steal from the second cycle
after the register changes, since the steal choice follows occupancy every
cycle and keeps no state of its own. A core-domain reset clears the bit
with the rest of ``CTRL``, and an APB-domain reset leaves it as it was.

Seen from the ports, no steal starts after the ``pready`` of a write that
sets the bit, and after a write that clears it, steals may start again
before its ``pready``. The access latency bounds (Access latency, Read
requests) for a descriptor in another queue hold while the bit is clear,
counted from the later of the cycle in which the core raises
``dispatch_ready`` and the ``pready`` of the write that cleared the bit.
With the bit set, a descriptor is presented only at the port of its own
queue, so a core that holds tiles and stops taking them fills its queue,
and the walker then stalls in walk order, as it does for any full queue.
Software must keep such a core taking descriptors, or clear the bit.

``CTRL`` is written whole, so software that sets ``ENABLE`` must write
``STEAL_DISABLE`` with it (read, modify, write). A 1.0 driver that writes
ones to unused bits of ``CTRL`` turns stealing off on 1.1, and ``ID`` is the
same in both releases, so software tells 1.1 from 1.0 by writing bit 1 and
reading it back.

The walk bound of Walk rate assumes that the cores keep up, which means
here that every core takes each descriptor in the cycle in which its port
presents it. With stealing off this matters more, since the last
super-tiles' descriptors drain only through their own ports. The bench
measured 4,094 cycles for a 3840x2160 frame with stealing off and cores
that keep up, and 4,099 to 4,101 with the workload's cores, which take 1
to 4 cycles a tile (bench run ``steal_off_walk``).

Access latency
~~~~~~~~~~~~~~

The access latency is counted from the first cycle in which a core holds
``dispatch_ready`` high at a port whose ``dispatch_valid`` is low, to the
first cycle in which ``dispatch_valid`` is high there. When a descriptor is
waiting in the port's own queue, or in a queue of its window while its own
queue is empty, and no other port asks for the same queue, the latency is at
most 7 cycles (6 in this design), for the nearest queue and the farthest
alike. The queue counts a descriptor from the cycle after the walker writes
it, and the steal choice follows occupancy with a delay of a few cycles, so a
queue that has just received its first descriptor may be seen a few cycles
later.

Read requests
~~~~~~~~~~~~~

A port makes at most one read request a cycle, to its own queue or to a
victim. Each queue grants at most one request a cycle, round-robin over
the ports that ask for it. A request that is not granted, or that finds the
queue empty, is dropped without a pop: the port learns at the fixed return
time that no word came, keeps its buffer space reserved until then, and may
ask again. Every granted word reaches its port a fixed number of cycles after
the request, so words arrive in request order, at most one a cycle, and a
steal followed by an own refill a cycle later delivers both, in that order.

When only two ports ask for a queue that holds descriptors, round-robin
serves a port that was refused at its next request. Its access latency
then grows by at most one return time of five cycles over the bound in
Access latency, to 12 cycles.

Completions
-----------

``complete_ready[n]`` is high when the core domain is running and the
port's two-entry input buffer has room, whatever the other ports do. A port
takes two completions in two cycles from empty and one every two cycles
sustained, which is faster than a core renders. The block takes two
completions a cycle in total, sustained, once four or more ports are
returning them and the completions waiting to be written fall in at most 32
scoreboard words (32 tiles of walk order each). Completions scattered over
more words at once are taken more slowly. While the merge waits for a free
word, the buffers of the returning ports fill and ``complete_ready`` falls
at those ports, but a port with room in its buffer (one that has sent
nothing, for example) keeps it high.
Completions are checked in this order, and the first failure drops the
completion, sets its bit in ``ERROR`` and adds one to ``ERROR_COUNT``:

.. list-table::
   :header-rows: 1

   * - Check
     - Error bit
   * - the tag belongs to a scene that has started and not yet retired
     - ``TAG``
   * - the generation equals the tag's current generation
     - ``GEN``
   * - the index is below the number of tiles that the walker has enqueued
       for that scene so far
     - ``INDEX``
   * - the tile has no completion already waiting to be written
     - ``DUP``
   * - the tile's scoreboard bit is still set when the completion is written
     - ``CLEAR``

A completion waits in its port's buffer until the merge takes it to the
scoreboard, for a time that depends on the other ports. It is dropped as
``DUP`` if an equal completion is still waiting to be written there, and as
``CLEAR`` if that one has been written. A repeat, even one in the same cycle
at another port, can therefore be reported as either. It is counted once
either way. A completion from a previous use of a tag is caught by ``GEN``, and one that
arrives after its scene has retired (while the ring tail waits, say) by
``TAG``.
A duplicate sent after its tag has been reused twice carries the current
generation and cannot be told from a real completion, so it clears the
current scene's bit for that tile. Software prevents it by never letting a
core hold a tile across two reuses of its tag.

The times below hold while the completions waiting to be written fall in
at most 32 words, and are counted in ``clk`` cycles from the transfer. A
``TAG``, ``GEN`` or ``INDEX`` error is set in ``ERROR`` and counted within
23 cycles, and a ``DUP`` within 24 (7 and 8 when the merge takes the
completion at once).

A good completion is written into the scoreboard eight cycles after its
transfer at the earliest, which a completion reaches when it joins a slot in
the cycle in which the write-back engine takes that slot. One that opens a
slot of its own is written ten cycles after its transfer at the earliest.
Its word's write-back waits until the word has gone four cycles without a
hit and then for its turn at the tag's write-back engine, which writes one
word every two or three cycles. Every later hit on
the word just before its turn sends it to the back of its tag's round-robin,
and a write-back of the word that the walker is held on goes first. With no
repeated completion, a word can thus wait up to about 3,000 cycles. Each
repeat of a tile whose bit is still waiting is also a hit, so a stream of
repeats holds the word back for as long as it goes on, unless the walker is
held on that word. The ``CLEAR`` check is made at the write, and its error
bit is set and counted three cycles after it.

Hold-back
---------

The tile with index ``i`` of a scene is not enqueued, and so not dispatched,
until the tile with index ``i`` of every older scene in flight has had a
good completion, and that completion has been written to the scoreboard.
The walker stalls in walk order at a held tile. Hold-back is by index, so it
applies between scenes of the same grid. The walker enqueues a held tile
within 16 cycles of the write that releases it, and the tile is presented at
a port six cycles after that at the earliest.

Retirement and ring tail
------------------------

The oldest scene in flight retires when the walker has enqueued all of its
tiles and every one of them has had a good completion written to the
scoreboard. The block then offers the scene's parameter-buffer end pointer
with ``ring_valid`` high and ``ring_tail`` set, from the fourth cycle after
the write of its last good completion, or two cycles after the older scene's
ring tail transfer if that comes later. A completion naming the scene's tag
that is still in the check, merge or slot stages (a repeat, for example)
holds the retirement until it has been dropped or written. After the
transfer, the tag is freed. Ring tails leave in the order in which the scenes were accepted,
one per retired scene, and a scene that finishes early waits for every older
scene. While ``ring_ready`` is held low, retired scenes keep their tags, so
after four scenes in flight ``scene_ready`` stays low.

Registers
---------

The registers sit on APB and live in the core domain. Accesses are 32-bit,
``paddr[1:0]`` is ignored, and while the core domain runs, every access
takes wait states (``pready`` low) while it crosses to the core domain and
back. An access completes within eight ``pclk`` cycles of the edge that
first samples ``psel``, or of the first edge that samples ``presetn`` high
if that comes later, whether the core domain runs or not. While it runs, a
single access whose ``psel`` is first sampled once the APB logic is out of
reset has ``pready`` sampled high at the fourth edge after that one. The
APB logic leaves its reset at the second or third edge that samples
``presetn`` high (Resets), and an access whose ``psel`` is first sampled at
or before that edge, or while ``presetn`` is low, has ``pready`` sampled high
at the fifth edge after that edge. In a back-to-back burst
each access ends six edges after the one before it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``: accept scene records, bit 1 ``STEAL_DISABLE``:
       no port starts a steal (release 1.1 on, see Stealing off)
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1 once running
     - bit 0 ``RUNNING`` (out of reset and sweep), bits 7:4 tags in flight
       (bit 4+t for tag t, set when its scene starts and cleared at its ring
       tail transfer), bits 9:8 oldest tag in flight, or the tag that the
       next scene takes when none is in flight, bit 10 ``WAITING`` (a record
       is in the intake buffer)
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0x0
     - sticky, bit 0 ``TAG``, 1 ``GEN``, 2 ``INDEX``, 3 ``DUP``, 4 ``CLEAR``,
       5 ``SIZE``
   * - 0x00C
     - ``ERROR_COUNT``
     - RW
     - 0x0
     - dropped completions and oversize records, 16 bits, wraps
   * - 0x010
     - ``SCENE_COUNT``
     - RW
     - 0x0
     - ring tail transfers, 32 bits, wraps
   * - 0x014
     - ``TILE_COUNT``
     - RW
     - 0x0
     - dispatch transfers, 32 bits, wraps
   * - 0x018
     - ``STEAL_COUNT``
     - RW
     - 0x0
     - dispatch transfers of stolen descriptors, 32 bits, wraps
   * - 0x01C
     - ``ID``
     - RO
     - 0x54525304
     - bits 31:8 0x545253, bits 7:0 ``STEAL_WINDOW``

The block starts an access in the first cycle in which ``psel`` is high and
no access is open, and raises ``pready`` for one cycle no earlier than the
next ``pclk`` cycle, which is the access phase, so it does not look at
``penable``. Back-to-back transfers with ``psel`` held high are served. Unused bits read as zero. A write to ``STATUS`` or ``ID`` is ignored. An
access to any other offset completes with ``pslverr`` high and ``prdata``
zero, and a write there changes nothing. A write to a counter sets it to
the written value, and events in the cycle in which the write takes effect
are added to that value. A write of one to an ``ERROR`` bit clears it, but
an error in the same cycle leaves the bit set. While ``STATUS.WAITING`` is
set, ``ENABLE`` can be cleared without losing the waiting record, which
starts when it can.

Resets
------

Each reset input is synchronized to its own clock on both edges, by two
flip-flops. Counting the ``clk`` edges at which ``rst_n`` is seen low (or
high), the core logic is in reset from the second or third edge after
``rst_n`` falls until the second or third edge after it rises, and the APB
logic likewise on ``pclk``. The sweep then takes the next 256 edges, so the
handshake outputs are low from the third edge after ``rst_n`` falls at the
latest until the 258th edge after it rises at the earliest.
``complete_ready`` is high again, with its buffers empty, from the 261st
edge at the latest, and ``scene_ready`` follows once ``ENABLE`` is set. Each reset must be held low for at least four
cycles of its clock, with both clocks running.

A core-domain reset clears every queue, port buffer, scene, tag, generation
bit, error, counter and the ``CTRL`` register, and leaves the APB domain
running. After it ends, the block zeroes its scoreboard in a sweep of 256
cycles. ``scene_ready``, ``complete_ready``, ``dispatch_valid`` and
``ring_valid`` are low in every cycle in which the core logic is in reset or
sweeping, and change only just after ``clk`` edges, so no transfer is taken
while the logic behind a port is in reset. Transfers completed before the
reset takes effect are lost with the rest of the state: a descriptor
dispatched then belongs to no scene. Because a core that kept rendering
through the reset would return completions that a new scene could take for
its own (the generation bits restart at zero), ``ENABLE`` resets to zero, and
software sets it only once no core holds a tile from before the reset and
none will send a completion from before the reset again. The block cannot
tell such a completion from a new one.

An APB access while the core domain is in reset or sweeping completes within
eight ``pclk`` cycles with ``pslverr`` high and ``prdata`` zero, and has no
effect. A read that the core domain took before the reset began is answered
either so or with the data it read. The APB side learns that the core domain runs again up to three
``pclk`` cycles after the sweep ends, and answers so until then.

An APB-domain reset abandons an access in flight and leaves the core domain
running, with its registers. ``pready``, ``pslverr`` and ``prdata`` are low
while the APB logic is in reset. A write in flight when ``presetn`` falls is
either done once or not at all, and no request from before a reset of either
domain is carried out after that reset ends.

The first access after either reset ends, at any port, behaves as in normal
operation: a scene record offered when ``scene_ready`` first rises is
accepted at that edge, and an APB access started in the first ``pclk`` cycle
after ``presetn`` is released completes normally (with ``pslverr`` if the
core domain is not running).

Test
----

``test_mode`` opens every clock gate and takes both reset synchronizers out
of the path, so that each reset input gates the handshake outputs at once and
resets its logic from the next edge of its clock. In scan shift,
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. The
chains are stitched after synthesis, and ``scan_out`` is tied low in the
RTL.
