Egress: per-block state and the drain share
===========================================

Two egress defects were found at commit ``57ff86c``, after the top had been laid out. Both
are mended in the RTL of the top alone, and the lane is unchanged.

Status and tag of the wrong block
---------------------------------

A lane holds two descriptors, so it can take, compress and hand over its next block while
the egress still holds the padding and PI of the block before. Two pieces of a block's state
were kept per lane:

- ``cwe_egress_lane`` loaded the compressed length whenever a last lane beat entered its
  capture register, and the ``finishing`` flag was cleared by the previous block's final
  beat. With ``egress_ready`` held low, a 34-byte block A followed 5,200 cycles later by a
  26-byte block B returned A's last beat with status 0x001A (B's length) instead of 0x0022.
- ``cwe_egress_format`` popped the descriptor a cycle after the grant of a block's final
  beat. When the arbiter granted the same lane in the next cycle, B's first beat went out
  with A's tag (0xFF instead of 0x5E).

The length now travels with each lane beat through the capture and holding registers and
is taken when the sector count consumes the block's last beat. At the final beat the
draining class passes to the next block if its last beat is already held. The arbiter skips
a lane in the cycle after its final beat, so the descriptor is still popped from the format
stage's register and the arbiter does not reach the descriptor's clock gates.

Lanes past 4,700 cycles when drains meet dense output
-----------------------------------------------------

The arbiter gave a draining lane every beat for about 300 cycles. A lane scanning a dense
block (about 3,800 compressed bytes, one beat every 17 cycles all through its scan) then
filled the egress's two registers and its emitter's FIFO, and its front stopped. In a stream
of 40 blocks alternating dense and random (case set ``alternating``), the rounds took 4,930
cycles and a dense block 5,224 cycles in its lane. The workload case set, whose figure
averages two rounds (4,671), also had lanes at up to 4,731 cycles of busy time.

The arbiter now gives the other lanes one turn after every eleven beats of draining lanes,
and each class has its own round robin turn. Blocks start at least 320 cycles apart (was
293), the longest egress time of a block without a match under that share, so drains do not
chain in the first round.

The figures below come from a scratch copy of the top testbench with a monitor inside the
design, which is not part of the project: a lane's time is from the push of a block's
descriptor to that of the lane's next block (start to start), and its busy time ends when
the lane is ready with a free descriptor. All runs are back to back with ``egress_ready``
high.

.. list-table::
   :header-rows: 1

   * - arbiter
     - alternating, start to start
     - alternating, busy (random, dense)
     - workload, start to start
   * - drain first (``57ff86c``)
     - 5,224
     - 4,636, 5,043
     - 4,965
   * - one turn in 8, one round robin turn for both classes
     - 4,732
     - 4,669, 4,729
     - 4,672
   * - one turn in 5, separate turns
     - 4,967
     - 4,727 at worst
     - 4,966
   * - one turn in 8, separate turns
     - 4,678
     - 4,675, 4,426
     - 4,672
   * - one turn in 10, separate turns
     - 4,664
     - 4,661, 4,472
     - 4,664
   * - one turn in 12, separate turns
     - 4,659
     - 4,656, 4,573
     - 4,659
   * - one turn in 14, separate turns
     - 4,655
     - 4,652, 4,649
     - 4,655
   * - one turn in 16, separate turns
     - 4,705
     - 4,650, 4,702
     - 4,653

With one turn for both classes, the turn of the other class always restarted after the
draining lane, so lane 0 lost the share to the lanes above the drain and took 4,729 cycles.
More share lengthens the drains, and the lanes then miss dispatch slots (start to start
4,966, 294 over the busy time). Less share holds the dense lanes too long. One turn in twelve
leaves 44 cycles for a random block and 127 for a dense one.

Mixes other than alternating were run the same way, one in eight blocks to seven in eight
without a match. With the 293-cycle spacing, the first round of seven random blocks in eight
chained its drains and reached 4,807 cycles. With the 320-cycle spacing every mix stayed at
4,659 cycles or less.

Testbench
---------

The top testbench has three new phases, each in an existing run, and each fails on the RTL
of ``57ff86c`` (built with the old spacing constants, so that the spacing check does not hide
them):

.. list-table::
   :header-rows: 1

   * - run, phase
     - case
     - on ``57ff86c``
   * - ``order``, first phase
     - A (34 bytes, tag 0xFF) and 5,200 cycles later B (26 bytes, tag 0x5E) into lane 0 with
       ``egress_ready`` low, opened 5,200 cycles after B
     - ``status 001a, expected 0022``, then a beat with tag 0xFF that no block in flight
       carries
   * - ``backpressure``, second phase
     - ``egress_ready`` high one cycle in 40, a block without a match, six zero blocks whose
       drains meet its last sector, and a zero block that lane 0 finishes meanwhile
     - ``status 001a, expected 1012``
   * - ``arbiter``, second phase
     - 40 blocks back to back, alternating dense and without a match; every block's start
       against the start eight blocks later, at most 4,700 cycles
     - every window over 4,700 (4,930, the longest 5,066)

The drain check now allows a block without a match to give at most 27 egress cycles to
scanning lanes (293 beats, one turn after every eleven), and at most one idle cycle as
before. Its first beat may come at 4,119 cycles, or at 4,120 only when the cycle before went
to a scanning lane.

On the new RTL (``signoff run signoff/cwe_top.toml --only bench``) all twelve runs pass. The
figures are 4,659 (workload), 4,636 (random), 4,378 (dictionary) and 4,659 (alternating), and
the longest start to start in one lane of the alternating phase is 4,659 cycles. Coverage is
99.77% of lines and 99.49% of branches.

Known weaknesses of these checks:

- The first beat at 4,120 cycles never occurred, so that allowance is not exercised.
- 27 share turns and the idle cycle make 321 cycles, one more than the spacing assumes; runs
  showed 27 at most in all.
- The rule that a lane is not granted in the cycle after its block's last beat cannot be seen
  per lane at the ports, and only the two-block stall covers it.
- The bench counts a lane as scanning until 4,107 cycles after its last ingress beat, so a
  dense lane whose front stalls longer counts as draining.
- The slow-egress phase depends on the fixed scan time and spacing to make its blocks meet;
  a guard fails the run if block 0 completes before block 7's scan ends.
- No check covers the egress sideband being zero while ``egress_valid`` is low.
