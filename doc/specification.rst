Cardoon-CWE specification
=========================

Cardoon-CWE sits in the write path of an enterprise NVMe SSD controller, between the host
write buffer manager and the flash back end. It takes 4 KB logical blocks as 520-byte
sectors, checks their T10 protection information, compresses each block to the LZ4 block
format in one of eight lanes, and returns the compressed bytes as new 520-byte sectors with
fresh PI. It is built in ASAP7 for 850 MHz at the slow corner, on a memory release without
the single-port 256x64 SRAM.

The ports, formats and registers are in the interface description (``interface.rst``).
This page says how the engine works and why its sizes are what they are.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``cwe_top``
     - 1
     - none of its own
   * - lane (hardened partition)
     - ``cwe_lane``
     - ``NUM_LANES`` = 8
     - 8 ``fakeram7_128x64`` and 2 ``fakeregfile_128x64``

``NUM_LANES`` may be 6 to 8, and throughput scales with it. The first synthesis set it, as
the run record of that synthesis shows.

Size
^^^^

The plan gave each lane 26,000 cells and the top's own logic 16,000, about 224,000 in all with
eight lanes. Both levels synthesize larger:

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - macros
     - sign-off cell limit
   * - lane, each
     - 26,000
     - 44,022
     - 10
     - 52,000
   * - top, own logic
     - 16,000
     - 22,924
     - none of its own
     - 32,000
   * - all levels, eight lanes
     - about 224,000
     - 375,100
     - 80
     -

The lane's count is that of its synthesis since the 32-entry sequence FIFO of commit
``fcf5ab9``, the last change to its RTL (``make lane-synth``, also in the lane's sign-off record),
and the top's that of its synthesis in the current flow (``make top-synth``), since the egress
credits and lane period of commit ``532716f``. Both are standard cells without the macros. The
engine is therefore 67% over the plan, the lane 69% and the top 43%. The lane stays 7,978 cells
(15%) and the top 9,076 (28%) below the cell limits that sign-off holds them to.

Six lanes would come nearest the plan with about 287,100 cells (seven about 331,100), but we
keep eight. Only eight give the 80 macros, two rows of four are the only arrangement of
identical lanes that gives a 2:1 outline with channels of at most 12 um, and at the
4,700-cycle bound eight lanes move 5.9 GB/s where six move 4.4 GB/s.

Most of a lane's cells are in its emitter and its hash front:

.. list-table::
   :header-rows: 1

   * - unit
     - work
     - flops (flat)
     - cells (by unit)
     - share
   * - ``u_emitter``
     - sequence FIFO, LZ4 bytes, literal reads, 16-byte packer
     - 2,630
     - 18,819
     - 41%
   * - ``u_front``
     - current-data buffer, hash, bucket tables, bypass (S0 to S2)
     - 1,297
     - 8,959
     - 20%
   * - ``u_history``
     - read arbiter and bank muxes of both copies
     - 423
     - 6,423
     - 14%
   * - ``u_compare``
     - alignment and compare (S4 and S5)
     - 921
     - 3,996
     - 9%
   * - ``u_extend``
     - match extension
     - 351
     - 3,940
     - 9%
   * - ``u_output``
     - output port registers and skid entry
     - 336
     - 1,415
     - 3%
   * - ``u_select``
     - match select (S6)
     - 78
     - 1,418
     - 3%
   * - ``u_load``
     - input port registers and history load
     - 179
     - 502
     - 1%
   * - ``u_control``
     - phases, reset register, table clear
     - 18
     - 180
     - under 1%
   * - lane
     -
     - 6,241
     - 45,657
     - 100%

The flops are counted by register name in the lane's synthesized netlist, where 8 of them
carry no unit's name. That netlist is flat, and most of its logic cells have lost their unit's
name, so the cells by unit come from a second synthesis of the same design with every module
kept (the lane's ORFS synthesis with ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0``, at the RTL of ``fcf5ab9``). Without optimization across the unit
boundaries it gives 45,657 cells and 6,317 flops, 4% and 1.2% more than the flat netlist, so its
shares are closer to the real split than its counts. The 24 entries that commit ``fcf5ab9`` added to
the emitter's sequence FIFO brought 1,231 of its flops.

Compression
-----------

The reference model (``model/cwe_model.py``) and the RTL follow these rules, and their
outputs must agree byte for byte. The rules are written sequentially. The lane pipeline
gives the same result, as the Lane section explains.

Positions ``p`` run from 0 to 4,095, and ``b[i]`` is byte ``i`` of the block, read as 0
beyond byte 4,095.

Hash. ``v = b[p] | b[p+1] << 8 | b[p+2] << 16 | b[p+3] << 24``, and
``h = v[11:0] ^ v[23:12] ^ {v[27:24], v[31:24]}``. The bucket is ``h[8:0]`` (512 buckets)
and the tag ``h[11:9]``.

Bucket table. Each bucket has two ways of a valid bit, a 3-bit tag and a 12-bit position.
Way 0 holds the newest position and way 1 the one before. Both are empty at the start of
a block.

For each position ``p`` in order:

1. Look up the bucket. A way gives a candidate ``c`` when it is valid and its tag equals
   the position's tag. (It then always holds ``c < p``.)
2. Insert: way 1 takes the old way 0, and way 0 takes ``{1, tag, p}``.
3. If ``p`` lies inside the last match (``p < next``), go on to the next position.
4. For each candidate, its length ``len(c)`` is the number of leading bytes with
   ``b[c+i] == b[p+i]``, counted up to ``4091 - p`` at most. A candidate with a length
   under 4, or any candidate when ``p > 4083``, is not taken.
5. If a candidate is taken, the longer one wins, way 0 on a tie. A sequence closes with
   the literals from ``lit_start`` to ``p - 1``, offset ``p - c`` and length ``len(c)``.
   Then ``next = p + len(c)`` and ``lit_start = next``.

At the end the last sequence takes the literals from ``lit_start`` to 4,095.

Emission. Each sequence is written as LZ4 writes it: the token (literal length, up to 15,
in the high nibble and match length minus 4, up to 15, in the low nibble), the literal
length extension (bytes of 255 and a final byte under 255 when the nibble is 15), the
literals, the offset (2 bytes, low byte first) and the match length extension. The last
sequence stops after its literals. The longest block is 4,096 literals in one sequence:
1 + 16 + 1 + 4,096 = 4,114 bytes.

Lane
----

The lane holds one block at a time and goes through four phases.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - LOAD
     - 256 beats, over 260 cycles of ingress
     - writes each beat into both history copies
   * - SCAN
     - 4,096 + 7 of pipeline fill + front stalls
     - hashes one position a cycle, finds and extends matches, emits closed sequences
   * - DRAIN
     - up to 258 at 16 bytes a cycle, plus egress waits
     - emits the last sequence, starts clearing the bucket tables and takes the next
       block's load behind its literal reads
   * - IDLE
     -
     - ``in_ready`` high, waits for the next block

The next block's load runs under the drain. The emitter reads literals in rising address
order, so every history word below its read point (the word of its literal pointer) has
been read for the last time. While the lane drains, ``in_ready`` is high only if nine more beats,
after those already written, fit below that point, and it rises and falls with it. The top
samples it three edges before a beat arrives, and the nine beats cover a sampling up to six
edges ahead. Load beats write only their two macros of
each copy, so the literal reads go on through the other two, and an assertion checks that
no load write reaches a word at or above the read point while the lane drains. A block
without a match is read back from word 0 at up to two words a cycle and written at two
words a cycle, so its drain and the next load end together, and the drain costs the lane
only the few cycles by which it outlasts the load.

The lane goes idle as soon as its last output beat has left, or goes on with the load or
the scan of the next block. Between a drain and the next scan it spends one cycle in LOAD,
so that the emitter and the front start the block from their reset state. The table clear
(128 cycles) runs from the start of the drain and ends under the next load, which lasts at
least 256 cycles, and an assertion checks that it has ended before the next scan. The
block's tag and reference tag go to ``out_tag`` and ``out_ref_tag`` when its scan starts,
so the beats of the draining block keep theirs. The scan starts only after the last load
beat has been written. An earlier start would let
a pause on the ingress expose the previous block's bytes to the compare, and each load beat
would take macros that a candidate read needs inside its fixed latency. After a reset the
lane clears its tables (128 cycles) before it goes idle.

Memories
^^^^^^^^

The history is two copies of the block, one for each candidate, each 512 words of 64 bits
on four ``fakeram7_128x64``. For word address ``w`` (byte address ``8w`` to ``8w+7``, byte
``8w+i`` in bits ``8i+7:8i``), ``w[0]`` picks the even or odd bank, ``w[1]`` the macro
inside the bank and ``w[8:2]`` the row. So the macro of word ``w`` is ``w[1:0]``, its
residue. Two consecutive words always lie in two different macros, and a 16-byte window
takes two of a copy's four macros.

The bucket tables are two ``fakeregfile_128x64``, way 0 and way 1. Bucket ``k`` is row
``k[8:2]``, slot ``k[1:0]``, bits ``16*slot+15`` (valid), ``16*slot+14:16*slot+12`` (tag)
and ``16*slot+11:16*slot`` (position). Slots are written through the write mask.

Pipeline
^^^^^^^^

One position enters S0 a cycle and every position enters exactly once.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - hash of ``b[p..p+3]`` from the current-data buffer, registered
   * - S1
     - row address to both table read ports
   * - S2
     - slot select, bypass from the updates of the one or two positions ahead, tag and
       valid check, candidates registered. The update of ``p`` is written here
   * - S3
     - history addresses of both windows from the arbiter, into the macros
   * - S4
     - bank mux of the four macros of each copy to a 16-byte window, registered
   * - S5
     - byte alignment and compare of each window against ``b[p..p+15]``; a window of
       ``16 - c[2:0]`` bytes, 9 at least, settles a match up to that length
   * - S6
     - select: drop, literal, closed match or open match

A position's hash is registered at the end of S0, and both windows reach the compare in S5,
five cycles later. The bound is six. The front (S0 to S2) stalls only for lack of current
data, before a position's hash, so a stall never lengthens the hash-to-compare time of a
position already in the pipeline.

Bypass. The update of position ``p`` is written at the end of S2. Position ``p + 1`` reads
the same row in that cycle and position ``p + 2`` one cycle earlier than the write would be
seen, depending on the macro model. S2 therefore compares its bucket with the buckets of
the two positions ahead and takes the nearest one's update. The result equals the
sequential table.

Current data. A buffer of 64 bytes holds the bytes around the front. It is refilled a word
at a time, up to six words ahead of the word of the position in S0. For each macro residue
copy 0 reads the nearer missing word and copy 1 the farther one, when the macro is free.
S0 takes a position only when ``b[p..p+23]`` is in the buffer. The 24 bytes travel down
the pipeline: S5 compares 16 of them, and the first extension step uses ``b[p+8..p+23]``.
The refill goes ahead of literal reads. Since the candidates of a window take at
most the same two residues in both copies, at least two of the next four words can be read
in every cycle, so the buffer does not run dry in steady operation.

Extension. When a window matches in full, its candidate's match may go on. Each such
candidate then extends from its own copy, 8 bytes at a time, in a fixed two-cycle rhythm
that never meets itself on a macro: in even cycles copy 0 reads the current-data word and
copy 1 the way 1 candidate's word, and in odd cycles copy 0 reads the way 0 candidate's
word. That is 4 bytes a cycle. The front moves 1 byte a cycle, so the positions arriving at
S6 are always known to lie inside the open match, and S6 never waits. The candidate windows
of the positions that reach S3 during an extension are not read: an assertion in the lane
checks that every such position is dropped at S6. When both extensions have ended, S6
takes the longer candidate (way 0 on a tie) and closes the sequence.

For a match opened by S6 in cycle ``T``, the extension reads start at ``T+1``, with the
current-data words from word ``p/8+3``. Step ``k`` compares at ``T+4+2k``, the lengths are
updated at ``T+5+2k`` and the sequence can close at ``T+6+2k``. The position in S3 at that
time is at most ``p+8+2k``, below the ``p+9+8k`` bytes already matched, which is why its
windows need not be read. S6 drops the positions inside a match with a count of the
positions still to drop, which equals the rule ``p < next`` because positions reach S6 in
order.

Emitter. Closed sequences go into a 32-entry FIFO. The emitter writes the token, the
literal length bytes, the literals (read back from the history, up to two words a cycle,
through macros left free), the offset and the match length bytes, into a 16-byte packer.
S0 takes a new position only while the FIFO holds 28 entries or fewer, because the
positions in flight and an open extension can close at most three more sequences. An
assertion checks that the FIFO never overflows. A beat leaves when 16 bytes are packed or
the block ends. A literal run leaves at once when its match closes, up to one beat a cycle,
and the sequences behind it wait in the FIFO, so the front goes on through about 28 closed
sequences (some 150 positions of word text) while the emitter waits for the egress.

Drain. At the end of SCAN the emitter writes the last sequence, and the tables are cleared
by writing zero words to all 128 rows of both tables.

Cycle budget
^^^^^^^^^^^^

A lane's time for a block runs from the start of its load to the start of its next load.
Since the next load runs under the drain, the drain costs that time only the cycles by
which it outlasts the load:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - LOAD, 256 beats behind the ingress, which strips 4 beats of PI, or behind the rest of
       the previous block's drain
     - 260, up to 466 seen
   * - SCAN: 4,096 positions, 7 cycles of fill, and 4 of registers and phase changes
     - 4,107
   * - front stalls while the emitter waits for the egress
     - 0 in most blocks, up to 187 seen
   * - handover from the load's last beat to the scan
     - 2
   * - from the drain's start to the next load: the lane's period, the spacing or another
       lane's load
     - 0 to 267 seen
   * - total
     - 4,480 in sustained operation, more when a block's own work takes longer

The figures seen are the largest of any block in the eight sets each of streams a and b
with eight lanes of the project's egress check, each from its own block.

Three rules keep the parts small together. The loading drain takes every egress beat that
no lane with a credit takes, and those take at most every other one, so the next load runs
behind a drain of up to 293 beats at the pace of the ingress unless other lanes send long
runs, and never at less than half of it; a block without a match never stalls its front.
Lanes with a credit (one every 4 cycles) go first, so a lane still scanning keeps a steady
share through another lane's drain, and the 32-entry FIFO lets its front go on while a
literal run waits. And each lane takes its next block no sooner than 4,480 cycles after its
last one started: in sustained operation the lanes start blocks at a fixed pace, and a lane
that finishes early does not move its next load and drain onto those of another lane, so
loads seldom wait for the port and drains seldom meet. A lane whose block took longer than
4,480 cycles takes its next block as soon as it can, so a late block is not made later.

The longest time of a block in its lane over the project's literal-run streams (make
check-egress-workloads: eight sets each of the one-in-two and one-in-four streams with eight
and six lanes, and of the 80-block streams a with eight, seven and six lanes and b with eight
and seven) is 4,633 cycles, and over 16 further sets each of stream a with eight and six lanes
and of stream b with eight lanes 4,619 (see the run record of the literal-run streams).

The bound is not kept for any data whatever. One lane's long literal run leaves only when
its match closes, and the egress sends one beat a cycle. Data whose runs close in most
lanes within a few cycles of each other, each run followed by text that closes a sequence
every few positions, makes those runs share the egress, and the last to finish stops its
front for longer than the FIFO covers. With seven lanes closing runs of 1,000 to 3,000
literals together, the last of them would wait for some 900 beats and its block would take
about 5,000 cycles. The streams above do not line runs up in this way.

The SCAN time is the same for any data, as long as the front does not stall: with
``out_ready`` high, ``out_drain`` rises exactly 4,107 cycles after the edge that takes
``in_last`` (4,103 of scan and 4 of registers and phase changes). At the top, with
``egress_ready`` high, the first egress beat of a block without a match leaves 4,119 cycles
after its last ingress beat, or later by the cycles in which beats of other lanes leave
before it, since lanes with a credit go first. A block that loaded under the previous
block's drain starts its scan only after that drain, so its first egress beat can leave
later, by at most the cycles from its last ingress beat to the drain's end plus one. The
testbenches hold the first number exactly and the others as bounds. Repetitive data closes
long matches, whose extension keeps the candidate reads quiet, and random data passes a
candidate's tag one time in eight. The dictionary case, a new 8-byte match at every word,
reads both windows in every cycle and is run by the testbench as the hardest.

An incompressible block takes 293 egress beats (258 of data, its PI and the padding of
its last sector), about 293 cycles with the egress to itself. Blocks start at least 321
cycles apart, so the first blocks after an idle time, whose lanes are all idle, end their
scans that far apart and their drains meet for a few beats at most. In sustained operation
the lanes' periods keep the starts apart.

Top
---

Ingress
^^^^^^^

Two port registers and a two-entry skid buffer sit under the north pins, so that
``ingress_ready`` comes from a flop and nothing stands between a pin and its first flop.

A beat counter (0 to 259) and a half counter follow the sectors. Each 8-byte half is data
of sector ``s`` or its PI. The guard CRC of each half is computed in the first stage and
combined into the sector's running CRC in the second, since a sector can end in the middle
of a beat. At each PI half the second stage compares the guard and the reference tag and
records the errors for the block.

The data halves are realigned to 16-byte beats (odd sectors start in the middle of a beat),
giving 256 beats a block. The first beat of a block picks the lowest-numbered idle lane
that is not draining, or the lowest-numbered idle lane if all idle lanes drain, since a
load under a drain can go no faster than the drain. Blocks start at least 321 cycles apart,
and each lane at least 4,480 cycles after its previous block (a down counter for each lane,
loaded at the block's first beat). The beats go out on a 128-bit bus that is broadcast to every lane, with a valid for
each lane. Each lane has a two-entry queue of block descriptors at the top (tag, reference
tag and the two PI error flags). An entry is written when the block starts, its flags as
the sector checks settle, and it is freed when the egress's format stage takes the block's
final beat, the cycle after the arbiter granted it. That beat can still wait in the output
queue and the port register, so up to five blocks whose descriptors are freed are not yet
returned.
A lane is idle for dispatch when its ``in_ready`` is high, no block of the ingress is on
its way to it, its period has passed, and an entry is free, so a lane can take its next block while it drains and
while the egress still pads the previous one. After a core reset each lane counts as busy
until its ``in_ready`` has been seen low once. Within a block, the ingress takes a beat from
its port only while the registered ``in_ready`` of the block's lane is high, so a lane that
loads under its drain holds the ingress back to the pace of its literal reads. The lane
that the ingress loads, from its block's first beat until three cycles after the last, is
the loading lane for the egress arbiter. The beats
already taken still reach the lane, at most three edges after that register sampled
``in_ready`` low.

Egress
^^^^^^

Each lane's output beats are 16 bytes, the last one shorter. Since 512 is a multiple of 16,
each sector's data is exactly 32 lane beats. For each lane the egress keeps a sector byte
count, an 8-byte holding register (odd sectors start in the middle of an output beat) and
a running guard CRC. After a sector's 512th byte it inserts the PI, and after the last
lane beat it pads the sector with zeros. One beat leaves a cycle, so one CRC datapath
serves all lanes, with a CRC register for each.

A lane can finish its next block while the egress still pads the one before, so the
egress keeps what belongs to a block with the block. The compressed length travels with
each lane beat in the capture and holding registers and is taken when the sector count
consumes the block's last beat. The draining class passes to the next block at the
previous block's final beat. The descriptor is popped the cycle after that beat is granted,
so the arbiter skips that lane for one cycle, since its next beat would read the old tag.

The arbiter has four groups. A lane still scanning sends a beat every 17 cycles or so
through dense data, and after a long literal run it sends the whole run at once: a run of
1,000 literals is 63 beats. It holds only a few beats itself (the egress's capture and
holding registers and the emitter's FIFO), so a lane that waits too long stops its front.
The drain of the loading lane sets the pace of the ingress, since the next block's load
runs behind its literal reads. Other drains and the padding of finished blocks have time
to spare, but must not wait without end. So every lane but the loading one earns a credit
every 4 cycles, up to 4, and a lane with a credit and a beat goes first; these lanes take
turns round robin and, while the loading drain has a beat, at most every other beat. The
loading drain takes the beats left, then lanes still scanning (round robin), then other
drains (round robin). The loading drain thus takes at least every other beat, and almost
every beat unless lanes send long runs, and any other lane with a beat passes at most
``4 + 2 * (NUM_LANES - 1)`` beats of others before its own. An assertion in the arbiter
checks the first of these, and the top testbench the second for drains without a match and
for the padding of finished blocks.

Ring node
^^^^^^^^^

The ring node is in the ``ring_clk`` domain. It parses 4-byte frames, forwards those of
other nodes two cycles later and answers its own. A counter byte is fetched from the core
domain with a four-phase handshake: the ring raises a request (with the address held
stable), the core side captures the byte into a holding register and raises an
acknowledge, the ring side takes the byte and drops the request, and the core side drops
the acknowledge and clears the holding register. Both directions pass two-flop
synchronisers.

A core reset reaches the ring domain through a reset synchroniser of ``core_rst_n`` in the
ring domain, which sets asynchronously and releases two ring cycles after the core reset
ends. A reset of any width is therefore seen. While it is asserted, the node answers
counter reads with 0x01 and aborts a fetch in progress, dropping its request. The core
side, reset itself, starts with its acknowledge low.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 1.176 ns
     - ingress, egress, lanes, error counters
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring node
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every flop in mode ``shift``

The three clocks are asynchronous. Setup is signed off at SS (0.63 V, 100 C) and hold at
SS and FF, with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty. The SRAM views are
typical only and carry a 10% derate.

Mode ``func`` holds ``test_mode`` and ``scan_en`` low by case analysis, and mode ``shift``
holds both high. A clock mux wrapper at the root of the core and ring domains selects
``scan_clk`` when ``test_mode`` is high. The lane has one clock port, and its ``shift``
SDC names the clock there ``scan_clk``.

Each reset is asserted asynchronously and released through a two-flop synchroniser
wrapper in its own domain. Only synchroniser flops have an asynchronous reset, because
ASAP7's scan flop has none. The core reset reaches each lane as a registered synchronous
reset. ``ingress_ready``, ``egress_valid`` and ``ring_out_valid`` are each gated after their
flop by their domain's synchroniser output, which falls as soon as the reset is asserted.
When the core clock runs, ``core_rst_n`` changes synchronously to it, so the path from
``core_rst_n`` through the gate to ``ingress_ready`` and ``egress_valid`` is timed against
the ingress and egress budgets.

Floorplan
---------

Lane
^^^^

The lane's outline is 1.2 wide to 1 high. We read the requirement's 1:1.2 as height to width,
because eight identical lanes in two rows of four with channels of at most 12 um make a 2:1 top
only with wide lanes (tall ones give about 1.5:1). The core is sized from the synthesized area
at 52% starting utilization, counting standard cells, the growth of the scan flops and the
macros' outlines:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 5,200
   * - growth of 6,241 flops to SDFH
     - 455
   * - 8 ``fakeram7_128x64`` (16.72 x 21.6 um) and 2 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 3,451
   * - total, and the core at 52%
     - 9,106, and a core of 17,479 (144.83 x 120.69 um on the row and site grid)

With a 1.08 um margin the die is 146.99 x 122.85 um (figures of the synthesis of commit
``fcf5ab9``, ``floorplan_size.txt`` of the lane's flow, which starts at 52.09%). This outline is
frozen in the flow (``LANE_DIE_SIZE``), since a few cells more or less in a later netlist would
otherwise move every edge of the top. It grew from 139.21 x 116.37 um with the 32-entry
sequence FIFO, whose 1,230 flops and their muxes would have started the old outline at 58.2%. The four macros of history copy 0 stand
in a column at the west edge, mirrored so that their pins (all on the left edge, on M4) face
east, and those of copy 1 in a column at the east edge facing west, both flush with the south
edge with bank 0 lowest. The two bucket tables stand back to back at the middle of the north
edge, next to the hash front and the pins. No rows lie within 2.16 um beside or 1.08 um above
or below a macro.

Every signal pin is on the north edge on M5, spread evenly, west to east: ``in_*`` (handshake,
``in_tag``, ``in_ref_tag``, ``in_data``), then ``core_clk``, ``core_rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` over the tables, then ``out_*``. Signals use M1 to M6.
The grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and the lane's supply
pins are its M6 straps.

Top
^^^

The outline follows from the lane: four lanes and three 12 um channels across, 6 um to each
side edge; a 16 um north strip, row 1, a spine of about 40 um and row 2 up, giving
635.95 x 307.70 um (2.07:1). Row 1 is flipped top to bottom (MX), so both rows face the spine
with their pin edges. The ingress and egress port registers sit in the north strip under
their pins, and the rest of the top's logic in the spine, ingress in the west half and egress
in the east half, each held by a placement fence.

The north pins (326) run west to east in the buffer manager's bit order, ingress first:
``ingress_valid``, ``ingress_ready``, ``ingress_first``, ``ingress_tag[0..7]``,
``ingress_ref_tag[0..31]``, ``ingress_data[0..127]``, then ``egress_valid``, ``egress_ready``,
``egress_last``, ``egress_tag[0..7]``, ``egress_status[0..15]``, ``egress_data[0..127]``. The
pin order file ``constraints/cwe_top.pins`` holds the exact list. The ring, clock, reset, test
and scan pins are on the west edge at the spine.

Signals use M1 to M7. A net between the spine and the north strip crosses row 1, about 116 um
with no cell row for a repeater, so it is made a net of its own before the placement's repair:
a ``BUFx12f`` at the lanes' edge on the driver's side drives it, and the resizer leaves it alone;
it runs on M4 to M7, so that its vertical part lies on M7 over a lane or on M5 or M7 in a channel
rather than on M3 (``flow/top/crossing_nets.tcl``). Over the lanes the grid is M8 and M9 with M7
straps down to the lanes' M6 supply pins. The spine and north strip carry the whole stack: M1 and M2 rails, M5, M6 and M7
straps up to M8. M7 straps are 0.544 um wide and M8 and M9 straps 1.6 um. M7 carries a pair of
straps on every lane's centre line and repeats it every 10.8 um, M8 a strap of each net every
5.4 um and M9 one every 7.2 um, every sixth through a bump column (IR drop below).

The grid is fed at bump sites on M9, 78 for each net, for IR analysis:

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 27.024 + 43.2 i, i = 0 to 12
     - 28.570 + 43.2 j, j = 0 to 5
   * - VSS
     - 59.424 + 43.2 i, i = 0 to 12
     - 50.170 + 43.2 j, j = 0 to 5

IR drop
^^^^^^^

The 3% static budget is shared out as 1.0% inside the lane and 2.0% at the top, since the drops
add. IR analysis uses 1.8 mW for each single-port and 2.5 mW for each two-port macro.

At the top the 2.0% is 14 mV a rail. Each lane draws 61.4 mW (its own sign-off run, TT, 0.7 V),
which is 87.7 mA in VDD and in VSS. It enters through the lane's 22 M6 pins of each net, 5.4 um
apart, so about 4.0 mA a pin. The drop analysis draws a lane's current from the middle of each
pin, and a pin is 0.288 um of M6 (1.32 ohm/um), so both nets must reach every lane's centre line
on M7. A VDD strap lies 0.308 um west of it and a VSS strap 0.308 um east, and the M7 pitch is the
lane pitch over 14 (151.2 um over 14, 10.8 um), so the pair repeats over all four lane columns. A lane is then
crossed by 13 M7 straps of each net and fed by 286 V6 arrays of each net (13 straps by 22 pins),
each of 28 cuts at a 78 nm pitch.

M8 carries a strap of each net every 5.4 um, placed 1.35 um either side of the lanes' mean pin
row, so that no pin is more than 1.7 um of M7 from an M8 strap of its net. M9 carries a strap of
each net every 7.2 um, and every sixth one runs through a bump column. The M7 straps take 12.6% of
the M7 tracks across row 1, where the north-pin wires cross.

For the worst pin the path up to M9 adds up as below, with M7 at 0.74 ohm/um (0.544 um), M8 and
M9 at 0.25 ohm/um (1.6 um, 0.4 ohm a square as sign-off takes them) and 8.2 ohm a V6 cut. A
segment that is fed from both ends counts with its share of the pin current.

.. list-table::
   :header-rows: 1

   * - segment
     - length or count
     - resistance (ohm)
     - current (mA)
     - drop (mV)
   * - M6 pin, lane centre to strap
     - 0.308 um
     - 0.41
     - 4.0
     - 1.6
   * - V6 array
     - 28 cuts
     - 0.29
     - 4.0
     - 1.2
   * - M7, pin row to the nearer M8 strap
     - 1.7 um (3.7 um the other way)
     - 1.25
     - 2.7
     - 3.4
   * - M8, lane centre to an M9 strap
     - 3.6 um each way at most
     - 0.9
     - 2.0
     - 1.8
   * - total
     -
     -
     -
     - 8.0 (1.1%)

The rest of the 14 mV is left for the spread from the bumps through M9 and M8, which depends on
how far a lane's centre lies from the bumps of each net. The project's estimate on the globally
routed top, in the run record *cwe_top, static IR drop at the top*, reads 1.71% on VDD
(``g_lane[7]``) and 1.77% on VSS (``g_lane[4]``), against 4.55% and 3.63% for the grid that had a
strap of each net every 10.8 um on M7 and M8 and every 21.6 um on M9. That grid left the VDD straps
4.9 to 5.9 um from every lane's centre line and fed each crossing through 6 cuts. Sign-off at the
top judges the drop.

Clock
^^^^^

``core_clk`` enters on the west edge at the spine and passes the clock mux, which stays at the
pin. From there a trunk of placed ``BUFx16f`` buffers runs along the middle of the spine, with a
repeater at most every 100 um, and splits as an H-tree: the root run to the middle of the die
(294 um), one run to the middle of each half (151 um), and from each half one run to each of its
two lane columns (76 um) and one up the channel between those columns to the north strip
(136 um). Each column has three taps beside each other in the spine, one for the two lane clock
pins, which face each other across the spine, one for the clock gates of the spine cells nearest
the column, and one for the ungated spine registers nearest it. Each half of the north strip has
one tap for its clock gates and one for its other registers, both fixed at the top of the
channel, so the port registers of each half hang from one branch. The tree builder works below
the taps only, on the tap nets and the gated nets, and the lane and north gate taps drive their
pins directly. Every clock gate stands at the median of its registers, so that a gated branch
starts where its registers are.

The target insertion follows from the lanes. The farthest lane column is 521 um from the root
along the trunk, and at SS a trunk stage takes 40 to 50 ps on the placement estimate, so a
lane clock pin sees about 380 to 400 ps and the lane's registers, behind the lane's own 200 ps,
about 585 to 600 ps. A clock gate's registers see about the same through the gate and a gated
branch of 120 to 170 ps. We therefore aim at 600 ps at SS, where 5% OCV costs 30 ps on each
side of a path between two branches. The ungated registers, whose branches are the shortest
(470 to 530 ps), are brought to the target at their tap by a chain of clock buffers, about 23 ps
each at SS (``tap_balance.tcl``), instead of a buffer at every leaf.

.. list-table::
   :header-rows: 1

   * - item
     - at SS
   * - trunk to a column tap (root mux, root buffer and six stages)
     - about 375 ps
   * - trunk to a north tap (two more stages up the channel)
     - about 415 ps
   * - lane clock pin, then the lane's registers
     - 380 to 400 ps, then 585 to 600 ps
   * - target insertion
     - 600 ps, allowed to rise by 50 ps
   * - each branch (gate, lane or leaf buffer) from the target
     - at most 25 ps
   * - port registers from the mean arrival
     - at most 58.8 ps (5% of the period)

These adjustments follow the tree:

- Every clock gate's registers, every lane and every leaf buffer's registers are brought within
  25 ps of the target at SS, a lane counting with its pin arrival plus its own insertion delay.
  An early branch gets whole buffer delays (about 22 ps each) ahead of its pin. A late one takes
  its clock from above the buffer that drives it, where that buffer drives at most one other
  pin, and a late clock gate behind a shared buffer climbs about one level for each 30 ps, up to
  its tap's net. For what is still late the target rises to within 12.5 ps of the latest such
  branch, by at most 50 ps (``TOP_BALANCE_RAISE``), and the early branches follow. Lockup
  latches are left out, since they pass data only in shift, with half a scan period of margin,
  and those at the lanes' scan inputs hang on the ungated register taps.
- On the global route's parasitics every tap is brought level again, to the latest tap or at
  most 50 ps over the mean, and the ring tree's chain grows to the core tree's new mean.
- The registers on the ingress and egress port paths must clock within 5% of a period (59 ps)
  of the mean arrival. Each one that is still more than 25 ps early gets whole buffer delays at
  its own clock pin, after the tree and again on the global route's parasitics, and the
  constraints are read again so that the port budgets follow the new mean.
- Hold repair may add 10% more cells at the tree and again at global route, and uses the HB
  delay cells, which give more delay per cell than a buffer.
- ``ring_clk`` has a tree of its own, about 130 ps long. In shift both trees run on ``scan_clk``
  and the functional paths between the ring node and the core then see the whole difference, so
  a chain of buffers at the ring tree's root makes the two trees equally long. In mode func the
  two clocks are asynchronous and the chain costs only latency.

Clock nets above the leaves are routed at twice the spacing on M4 to M7 and one and a half
times the width on M6 and M7, since the deck forbids even multiples of the minimum width there.
Leaf nets, which reach the registers, and the nets into a lane's clock pin keep the default rule: on every clock net the rule cost the detailed router's first pass 5,000 more
markers and three times the time. Flat timing across both levels checks the result.

The tree builder reads the lane's insertion delay from its timing view only when it balances a
whole clock itself. Given the tap nets as its roots (``-clk_nets``), its latency balance finds no
path to the registers (CTS-0179) and adds no delay buffer, so the lanes are served early by the
trunk instead, from their own tap one tree level above the registers' taps.

Test
^^^^

Every flop is an ``SDFH`` scan flop. The flow swaps the flops after the floorplan and stitches
the chains by location after global placement. At the top a chain takes its share's flops clock
gate by clock gate, since a shift hop between two gates' flops shares only the tree's root and
needs about 80 ps of hold margin for OCV alone. Each lane has two chains, split at the median x
of its flops (chain 0 the west half), each about 2,500 flops. ``SDFH`` has only an inverted
output, so a chain of an odd length inverts. Top chain ``k`` runs from ``scan_in[k]`` through a
share of the top's flops near lane ``k/2`` into that lane's chain ``k%2``, then through one
top flop near the ``scan_out`` ports, its tail, to ``scan_out[k]``, with a lockup latch where it
crosses between the top's tree and a lane's. The tail stands beside the ``scan_out`` ports on the
west edge, so that a lane's chain output has the whole core period to reach a flop, and the port
its half-period budget from a flop a few microns away. Driven from an east-column lane directly,
the port missed by 80.9 ps at global route: the lane's own path to its ``scan_out`` pin takes
about 190 ps at SS, and the wire to the west edge about 500 um. The tails are the 16 core-domain
flops nearest the ports that are not synchronizer stages, the highest on the highest
port. The chain map with each chain's length and inversion is written by the flow to
``scan_chains.txt`` in each level's results. Clock gates are ``ICGx1`` behind
``cwe_clock_gate``, with the test enable on ``scan_en``.

Shift paths are timed in both modes. In mode func ``scan_en`` is held low, but the ``SDFH``
Liberty view has setup and hold checks on SI without a condition beside those conditioned on SE,
and case analysis removes only the latter. Every path into an SI pin is therefore timed against
``core_clk``, as is every ``scan_out`` port, which a chain's tail flop drives. The flow
repairs these paths at the core period because sign-off judges them there in mode func, and mode
shift times them again against ``scan_clk``. Paths through a lockup latch are bounded to one core
period in mode func and have no hold check there. Their hold is judged in mode shift only, where
the latch, open while its clock is low, leaves about half a scan period.
