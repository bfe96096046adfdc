Cardoon-CWE interface
=====================

Cardoon-CWE takes 4 KB logical blocks from the host write buffer manager as 520-byte
sectors, compresses each block to the LZ4 block format and returns the compressed bytes as
new 520-byte sectors with fresh T10 protection information (PI). This page gives what is
seen at the ports and registers of the top (``cwe_top``) and of the lane partition
(``cwe_lane``), fully enough to build a testbench from it. The design itself is described
in the Cardoon-CWE specification.

Conventions
-----------

Every stream is a valid/ready stream on ``core_clk``. A beat moves on a rising edge at
which valid and ready are both high. Valid, once high, stays high with its data unchanged
until the beat moves. Ready may rise and fall freely.

Byte ``i`` of a 128-bit beat is ``data[8*i+7:8*i]``, and byte 0 is the first byte of the
beat on the stream. Multi-byte PI fields are big-endian on the stream, as T10 defines them.

The guard CRC is CRC-16/T10-DIF: polynomial 0x8BB7, initial value 0, no reflection and no
final inversion, taken over the 512 data bytes of a sector in stream order, each byte most
significant bit first. The check value of the ASCII string ``123456789`` is 0xD0DB.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock, 850 MHz
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - scan shift clock, 100 MHz, used when ``test_mode`` is high
   * - ``core_rst_n``
     - in
     - core domain reset, active low (see Resets)
   * - ``ring_rst_n``
     - in
     - ring domain reset, active low
   * - ``test_mode``
     - in
     - selects ``scan_clk`` for every flop. Held low in functional operation
   * - ``scan_en``
     - in
     - scan shift enable. Held low in functional operation
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs, two for each lane (``2*NUM_LANES``)
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs
   * - ``ingress_valid``
     - in
     - ingress beat valid
   * - ``ingress_ready``
     - out
     - ingress beat accepted
   * - ``ingress_first``
     - in
     - the beat is the first of a block
   * - ``ingress_tag[7:0]``
     - in
     - block tag, read on the first beat only
   * - ``ingress_ref_tag[31:0]``
     - in
     - expected reference tag of the block's first sector, read on the first beat only
   * - ``ingress_data[127:0]``
     - in
     - 16 bytes of the sector stream
   * - ``egress_valid``
     - out
     - egress beat valid
   * - ``egress_ready``
     - in
     - egress beat accepted
   * - ``egress_tag[7:0]``
     - out
     - tag of the block that the beat belongs to, on every beat
   * - ``egress_last``
     - out
     - last beat of a block
   * - ``egress_status[15:0]``
     - out
     - block status, valid on the last beat and zero on other beats
   * - ``egress_data[127:0]``
     - out
     - 16 bytes of the output sector stream
   * - ``ring_in_valid``
     - in
     - ring byte valid (``ring_clk``)
   * - ``ring_in_data[7:0]``
     - in
     - ring byte
   * - ``ring_out_valid``
     - out
     - ring byte valid (``ring_clk``)
   * - ``ring_out_data[7:0]``
     - out
     - ring byte

Ingress
-------

A block is 260 beats: eight 520-byte sectors (4,160 bytes) in order. A sector is 512 data
bytes followed by 8 PI bytes: guard CRC (2 bytes), application tag (2 bytes) and reference
tag (4 bytes). Since 520 bytes is 32.5 beats, even sectors start at byte 0 of a beat and odd
sectors at byte 8. Every 8-byte half of a beat is therefore wholly data or wholly PI.

``ingress_first`` must be high on beat 0 of each block and low on the other 259. The
engine counts beats to find block boundaries and reads ``ingress_tag`` and
``ingress_ref_tag`` on beat 0 only (see Framing errors for a stream that breaks this rule).

For each sector ``s`` (0 to 7) the engine checks:

- the guard against the CRC of the sector's data bytes (guard error),
- the reference tag against ``ingress_ref_tag + s``, modulo 2\ :sup:`32` (reference tag
  error).

The application tag is not checked. A block with a PI error is still compressed and
returned, with the error in its status. Each failing sector adds one to the matching error
counter.

``ingress_ready`` is low while the core domain is in reset and after it until a lane has
cleared its tables, and whenever the next block cannot start, and, within a block, while its
lane loads it under the drain of the previous block, at that drain's pace. A block starts
when a lane is idle (its input is ready, it has room for one more block descriptor at the
top, and at least 4,480 cycles have passed since its previous block started) and at least
321 cycles have passed since the previous block started (320 cycles after it, one for the
dispatch decision). The per-lane period holds each lane in sustained operation to one block
every 4,480 cycles unless its block took longer, so a lane that finishes early does not move
its next load and drain onto those of other lanes. The spacing spreads the first blocks after
an idle time, whose lanes are all idle, by more than the egress time of an incompressible
block. The ingress holds two beats in its skid buffer, so ``ingress_ready`` can fall with up
to two beats already accepted, for example the first beat of a block that has to wait.
Blocks are dispatched in arrival order to the lowest-numbered idle lane that is not
draining, or else the lowest-numbered idle lane.

Framing errors
^^^^^^^^^^^^^^

The engine cuts the stream into blocks by its own beat count. The count is cleared by a
core reset, advances with every accepted beat and wraps to 0 after beat 259.
``ingress_first`` is registered at the port and feeds nothing but a simulation assertion, so
no mark from the buffer manager can restart or correct the count. Where the marks disagree
with the count, the count wins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stream
     - engine
   * - ``ingress_first`` high on a beat that the count takes as beat 1 to 259
     - The mark is ignored, and so are ``ingress_tag`` and ``ingress_ref_tag`` on that
       beat. The block goes on.
   * - ``ingress_first`` low on a beat that the count takes as beat 0
     - The beat starts a block all the same. It waits for an idle lane like any beat 0, and
       its ``ingress_tag`` and ``ingress_ref_tag`` become the block's tag and first
       reference tag.
   * - a block of fewer or more than 260 beats
     - Blocks are still cut every 260 beats, so every later block boundary moves by the
       difference. The engine never realigns by itself. A core reset clears the count and
       loses the blocks in the engine.

Every beat is accepted as usual, and ``ingress_ready`` follows the count. Each 260-beat
piece is checked, compressed and returned as one block, with the tag and reference tag of
the beat that the count took as its beat 0. The PI is checked where the count places it.
When the framing has moved, those places hold other bytes and the sectors fail both checks
(except by chance), so status bits 15 and 14 are set and every failing sector counts in
``GUARD_ERRORS`` and ``REF_ERRORS``. The engine has no framing error of its own. The PI
errors, and tags taken from beats that did not carry a tag, are the only signs. A block
whose beat 0 only lacks ``ingress_first`` is returned without any error.

For example, take a block that the buffer manager ends one beat early. The engine takes the
first beat of the next block as beat 259 of the short one. The low half of that beat
becomes the last 8 data bytes of sector 7, and its high half is checked as the PI of
sector 7, so the short block normally comes back with both error bits set, from sector 7
alone. The next block starts at the buffer manager's beat 1, with whatever tag and
reference tag are driven on that beat, and the PI of all eight of its sectors lies 16 bytes
away from where the count looks for it. Every block after it is shifted in the same way.

The ingress port registers (``cwe_ingress_port``) contain an immediate assertion that
``ingress_first`` is high on every beat that the count takes as beat 0. In simulation a
failure is reported as an error, and Verilator stops the run there unless its error limit
is raised. The assertion looks at no other beat, so a stray ``ingress_first`` in the middle
of a block is never reported. Synthesis removes the assertion and, since nothing else
reads it, the ``ingress_first`` register, so the engine itself flags nothing.

The testbench run ``framing`` drives a second mark on beat 1, a block one beat short and the
shifted block after it, and checks the returned blocks against the reference model and the
counters over the ring. With ``+framing_missing`` it also leaves out the marks of two beats
0, which trip the assertion on purpose, so that form ends at the first of them unless it is
given ``+verilator+error+limit+3``, and it is not among the bench runs that sign-off makes.

Egress
------

A lane's compressed block of ``L`` bytes (1 to 4,114) is returned as ``n = ceil(L/512)``
sectors of 520 bytes. Sector ``k`` holds compressed bytes ``512k`` to ``512k+511``, with
zeros after byte ``L-1`` in the last sector, and then its PI:

.. list-table::
   :header-rows: 1

   * - sector bytes
     - field
     - value
   * - 512 to 513
     - guard
     - CRC-16/T10-DIF of the sector's 512 bytes, padding included
   * - 514 to 515
     - application tag
     - ``{8'h00, tag}``
   * - 516 to 519
     - reference tag
     - the block's ``ingress_ref_tag + k``

The ``520n`` bytes go out in ``ceil(520n/16)`` beats. When ``n`` is odd the last beat
carries 8 bytes, and its upper 8 bytes are zero. Every beat carries the block's tag on
``egress_tag``. The last beat carries ``egress_last`` and the status:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - reference tag error in some input sector of the block
   * - 14
     - guard error in some input sector of the block
   * - 13
     - zero
   * - 12:0
     - compressed length ``L`` in bytes

``egress_tag``, ``egress_last`` and ``egress_status`` are zero whenever ``egress_valid``
is low, except at the first two ``core_clk`` edges after ``core_rst_n`` falls, where they
can still hold earlier values. Beats of different blocks are interleaved on the egress stream. The buffer manager
reassembles blocks by tag. Each block's beats are in order, and blocks complete, with their
last beat, in the order in which their lanes finish. A block dispatched later can complete
first. Two blocks in flight must therefore carry different tags, which is the buffer
manager's rule. Up to ``2 * NUM_LANES + 6`` blocks (22 with eight lanes) can be started and
not yet returned: two descriptors in each lane, five blocks whose last beats have passed the
arbiter, and one whose first beat waits in the ingress skid buffer.

Egress arbitration between lanes, when several have a beat ready in one cycle:

- a lane that has finished its scan is draining, from its ``out_drain`` (or the arrival of
  its block's last beat) until the last PI beat of that block has left; the other lanes
  are scanning. The lane that the ingress is loading (from its block's first beat until
  three cycles after the last) is the loading lane, and its drain the loading drain,
- every lane but the loading one earns a credit every 4 cycles, up to 4, and spends one
  for each beat it takes with a credit,
- a beat goes first to a lane with a credit, then to the loading drain, then to a scanning
  lane, then to another draining lane. While the loading drain has a beat, lanes with a
  credit take at most every other beat,
- among lanes with a credit, scanning lanes and other draining lanes, the lanes take turns
  (round robin, starting after the lane of that group that sent last),
- a lane is not granted in the cycle after its block's last beat.

So the loading drain takes at least every other beat while it has one, and a lane other
than the loading one that has a beat passes at most ``4 + 2 * (NUM_LANES - 1)`` beats of
other lanes (18 with eight lanes) before its own: up to 4 while it earns a credit, and two
for each other lane while it waits for its turn.

``egress_valid`` is low while the core domain is in reset.

Compressed format
-----------------

The compressed bytes of a block are one LZ4 block (the LZ4 block format, without a frame):
sequences of a token, the literal length extension, the literals, a 16-bit little-endian
offset and the match length extension. The last sequence has literals only. The engine
keeps the LZ4 end rules: the last 5 bytes of a block are literals, and no match starts in
the last 12 bytes, so a match starts at a position of at most 4,083 and ends at most at
byte 4,090. Every match is at least 4 bytes long and its offset is 1 or more.

The compressed bytes are exactly those that the reference model (``model/cwe_model.py``)
gives for the block. The algorithm is in the specification, section Compression.

Ring node
---------

The ring carries frames of 4 bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: command, address, data and status.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6
     - response: 0 on a request, 1 when the node has answered
   * - 0
     - 5:0
     - node number. This node answers number 0x2A (``RING_NODE``)
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data in a response
   * - 3
     - 7:0
     - status in a response: 0x00 done, 0x01 not available, 0x02 bad address

A frame for another node, or one that already has its response bit set, is passed on
unchanged: a byte on ``ring_in`` in cycle ``c`` is on ``ring_out`` in cycle ``c + 2``. A
byte with ``ring_in_valid`` low ends a frame. A partial frame for another node is therefore
passed on as far as it got, and a partial frame for this node is dropped. A frame for this
node is held until its answer is known and then sent on, as four consecutive bytes with the
response bit set. A write answer echoes the written data, whatever its status, and a
read's error answer carries data 0x00. A write takes effect before its answer is sent.
Frames can follow each other without an idle cycle. The node takes no new frame from its fourth byte until its answer has left, and the
bytes of a frame that starts then are dropped, so a ring master must leave 16 idle cycles
after a frame for this node. After a ring reset the node drops every byte until
``ring_in_valid`` is low at a ``ring_clk`` edge, from the second edge after ``ring_rst_n``
rises on, and takes the frames that start after that.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0xC7
     - identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x01
     - bit 0 counts errors and blocks when set. Bits 7:1 are read/write and have no effect
   * - 0x10, 0x11
     - ``GUARD_ERRORS``
     - RO
     - 0
     - sectors with a guard error, low and high byte, saturating at 0xFFFF
   * - 0x12, 0x13
     - ``REF_ERRORS``
     - RO
     - 0
     - sectors with a reference tag error, saturating
   * - 0x14, 0x15
     - ``BLOCKS``
     - RO
     - 0
     - blocks returned (last beat sent), wrapping at 0xFFFF

A write to a read-only register or a read or write of an unused address answers 0x02 and
changes nothing. The counters and ``CONTROL`` bit 0 after synchronisation live in the core
domain. A read of a counter byte fetches it from the core domain through a request and
acknowledge handshake and takes about eight ring cycles. Each byte is fetched on its own,
so the two bytes of a counter can come from different moments.

A read of a counter while the core domain is in reset, or when a core reset arrives during
the fetch, answers 0x01 (not available) with data 0x00. While ``core_clk`` is stopped and
``core_rst_n`` is high, a counter read is held until the clock runs again and every frame
meanwhile is dropped, so the ring master must not read a counter then. A core reset of any length,
however short, is seen by the ring node. ``ID`` and ``CONTROL`` answer during a core reset.
``CONTROL`` is in the ring domain and keeps its value through a core reset.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at any time and is
released synchronously inside the engine, two cycles of its own clock after it rises.
When ``core_clk`` runs, ``core_rst_n`` must fall and rise synchronously to it, within half a
cycle (588 ps) of the edge. When ``core_clk`` is stopped it may change at any time.

The buffer manager must ignore ``ingress_ready`` and ``egress_valid`` at the first
``core_clk`` edge after it asserts ``core_rst_n``. From the second edge on, both are low. The
path from ``core_rst_n`` through the reset gate to the north pins is timed over two cycles,
because one cycle leaves 83 ps between the reset and output budgets.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core alone
     - ``ingress_ready`` and ``egress_valid`` fall as soon as the reset is asserted (at
       the latest by the second edge), stay low during it, and stay low for two cycles after
       it ends. Every block
       in the ingress, in the lanes or in the egress is lost. Counters clear. The ring keeps
       running, forwards frames, and answers counter reads with 0x01.
   * - ring alone
     - ``ring_out_valid`` falls at once and stays low during the reset. The node drops
       every byte, and ``CONTROL`` returns to 0x01. Blocks keep flowing, and counters keep
       counting.
   * - both
     - both of the above.

After a core reset the lanes clear their bucket tables before the ingress accepts the
first block, which is taken 128 to 150 cycles after the reset ends. A beat offered in the
first cycle after the reset ends is not accepted until then, and is accepted, unchanged,
once a lane is idle.

Test
----

``test_mode`` high selects ``scan_clk`` for the core and ring domains. ``scan_en`` high
shifts every scan chain by one flop a ``scan_clk`` edge. Chain ``k`` runs from
``scan_in[k]`` through a share of the top's flops, then chain ``k % 2`` of lane ``k / 2``,
then one top flop near the ``scan_out`` ports to ``scan_out[k]``. ASAP7's scan flop has only an inverted output, so a chain inverts data
an odd or even number of times: the chain map in ``build`` gives the length and inversion
of each chain. In functional operation both inputs are held low.

Lane ports
----------

The lane partition ``cwe_lane`` is placed ``NUM_LANES`` times. Every input and output is
registered next to its pin, so a signal takes one cycle from a top register to a lane
register and back.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock (in mode ``shift`` the scan clock)
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, registered at the top
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the lane's two scan chains
   * - ``in_valid``, ``in_ready``
     - in, out
     - block input: a beat with each ``in_valid``; ``in_ready`` lets the top send, sampled
       three edges ahead
   * - ``in_first``
     - in
     - first beat of a block. ``in_tag`` and ``in_ref_tag`` are read with it
   * - ``in_last``
     - in
     - beat 255, the last of a block
   * - ``in_tag[7:0]``, ``in_ref_tag[31:0]``
     - in
     - tag and first reference tag of the block
   * - ``in_data[127:0]``
     - in
     - 16 data bytes of the block, PI removed
   * - ``out_valid``, ``out_ready``
     - out, in
     - compressed output handshake
   * - ``out_data[127:0]``
     - out
     - 16 compressed bytes
   * - ``out_bytes[4:0]``
     - out
     - valid bytes in the beat, from byte 0: 16 on every beat but the last, 1 to 16 there
   * - ``out_last``
     - out
     - last beat of the block
   * - ``out_tag[7:0]``, ``out_ref_tag[31:0]``
     - out
     - the block's tag and first reference tag, valid with ``out_valid``; they change to the
       next block's when its scan starts
   * - ``out_length[12:0]``
     - out
     - compressed length in bytes, valid with ``out_last``
   * - ``out_drain``
     - out
     - the lane has finished its scan and sends its trailing literals

A block enters the lane as 256 beats of 16 bytes, ``in_first`` on beat 0 and ``in_last``
on beat 255. The lane takes every beat that arrives with ``in_valid`` high, one a cycle;
``in_ready`` says whether the top may send. The top samples ``in_ready`` into a register and
sends a beat that reaches the lane three edges later, so beats still arrive at the three
edges after the one at which its register sampled ``in_ready`` low. The lane sizes
``in_ready`` for a sampling up to six edges ahead. The first beat of a block is sent only on
``in_ready`` high as well. ``in_tag`` and ``in_ref_tag`` are read with the first beat only.

``in_ready`` is high in the idle state and through the load of a block. It falls at the
clock edge that takes the last beat. It rises again when the block's scan has ended and
the lane drains: the next block then loads under the drain, and ``in_ready`` is set high
only if nine more beats, after those already written, fit below the emitter's literal read
point (beat ``n`` holds words ``2n`` and ``2n+1``), so it can fall and rise during that load. Once the last output beat of the draining
block has left, ``in_ready`` stays high until the load's last beat. A block that has loaded
before its drain ended starts its scan two cycles after the drain's end; otherwise the
scan starts in the cycle after its last beat has been written. The bucket table clear runs from the
start of the drain and ends under the next load, before the next scan. After a reset
``in_ready`` stays low until the clear has ended. A beat with ``in_first`` when the lane
cannot start a block (it is not idle and not draining, or a block is already loading), or a
beat without it when no block is loading, is a protocol error of the top, and an assertion
in the lane flags it. So is a load write at or above the literal read point while the lane
drains.

``core_rst_n`` is registered once at the lane's pin, so ``in_ready`` and ``out_valid`` fall
two edges after it is asserted. ``out_ready`` drives the load enables of the output
registers directly. Bytes above ``out_bytes`` on the last beat are zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - bucket table read and update of one bucket in one cycle
     - The table macro returns the old word. The position in S2 takes the update of the
       position one or two ahead of it from the bypass instead, so each position sees the
       table as if every earlier position had been inserted. Way 0 gets the new position
       and way 1 the old way 0.
   * - history: load beat and any read
     - A load beat under a drain writes two macros of each copy, and the literal reads use
       the other two. The load stays nine beats below the literal read point. Candidate,
       extension and refill reads never meet a load, since the scan starts after the last
       load beat.
   * - history: candidate windows, extension, current-data refill and literal reads
     - Candidate windows go first, since their timing is fixed. The extension reads of an
       open match come next. The current-data refill of the hash front and then the
       emitter's literal reads take the macros left free. While an extension runs, the
       candidate windows of the positions that enter S3 are not read, since those
       positions lie inside the match and are dropped at S6.
   * - ingress: first beat of a block and no idle lane
     - The beat waits in the skid buffer, and ``ingress_ready`` falls a cycle later until
       the block can start.
   * - ingress: several idle lanes for one block
     - The lowest-numbered idle lane that is not draining takes it, or else the
       lowest-numbered idle lane. Blocks start one at a time, so two blocks never compete
       for a lane.
   * - ingress: ``ingress_first`` and the beat count disagree
     - The count decides where blocks start (see Framing errors).
   * - lane descriptor queue: a new block's descriptor written in the cycle in which the
       egress frees the previous block's
     - Both take effect. With one descriptor held, the new one becomes the head in that
       cycle. A lane that holds two is not idle, so a third is never written. PI errors
       always go to the newest descriptor, which is the block being loaded.
   * - egress: several lanes with a beat
     - Lanes with a credit go first, then the loading drain, then lanes still scanning,
       then other drains (see Egress). Lanes with a credit take at most every other beat
       while the loading drain has one. Each group passes its turn round robin from the
       lane of that group granted last; after a core reset every lane holds 4 credits and
       every turn starts at lane 0. While the output queue has no room, no lane is granted
       and every lane keeps its beat.
   * - egress: two blocks in flight with one tag
     - The engine keeps no state by tag, so both blocks are returned, each whole and in
       order, with the same ``egress_tag``. Telling them apart is left to the buffer
       manager, which must not reuse a tag in flight.
   * - counters: a guard error, a reference tag error and a returned block in one cycle
     - Each counter takes its own increment. Only one sector is checked a cycle, so an
       error counter rises by at most one a cycle.
   * - counters: increment and core reset in one cycle
     - The reset wins and the counter is zero.
   * - counters: increment and the fetch of a counter byte in one core cycle
     - The fetch takes the value from before the increment.
   * - counters: ``CONTROL`` bit 0 written while errors or blocks arrive
     - The new bit reaches the counters through a two-flop synchroniser, one to three core
       cycles after the ring writes it. Events in between count under the old bit.
   * - ring: counter fetch and core reset
     - A fetch whose byte has not reached the ring side when the node sees the reset
       answers 0x01 with data 0x00. A fetch that had completed answers 0x00 with the byte
       from before the reset, and one that starts after the node sees the reset end reads
       the counter as it stands after the reset. An answer never mixes old and cleared bits.
   * - ring: a frame while the node holds one
     - The new frame is dropped, whichever node it is for.
