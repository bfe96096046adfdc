Mutant survivors
================

The mutant check of ``signoff`` passed at both levels, but left survivors: eight at the lane
and, after the top's egress port got per-slice copies of its read pointer, four at the top.
We reran both levels on the same draw (no seed and no change to the configuration), looked at
each survivor in the RTL and in the runs it passed, and answered it with a test or with the
reason why none can reach it.

Cause and fix
-------------

Three survivors (lane 24 and 105, top 4) take refill bandwidth away from one history copy. In
every existing block the candidate windows move through the four macros with the position, so
the front always found its word in the copy that still reads it. The new ``arbiter`` run, at
both levels, sends blocks without a match whose candidate windows hold one macro of one copy
for 64 positions, once for each macro residue:

- ``copy0_busy``: every position of a stretch has one candidate, in way 0, so its window
  takes the residue's macro of copy 0 in every cycle and the refill must read copy 1.
- ``copy1_busy``: the same with way 1. A stretch before it puts a newer entry with another tag
  into each bucket, which pushes the older entry to way 1.
- ``copies_alternate``: copy 0 is busy for the 8 positions around the point where the slot of
  the residue's next word is freed, and copy 1 for the 24 positions while that word waits.

Each candidate's first byte differs from the position's, so no match is taken and no extension
stops the window reads. The blocks are made by ``tests/cases/lane/generate_arbiter.py``, which
replays the model's bucket table while it picks each byte, and the top's input sectors by
``tests/cases/top/generate_arbiter.py``. The checks are the existing exact times: the lane's
scan of 4,107 cycles and the top's first egress beat 4,119 cycles after the last ingress beat of
a block without a match. The top run sends each block through every lane, since the draw
mutates one lane instance::

   lane 24:  ERROR cycle 13755: block 2 (copies_alternate): scan of 4108 cycles, not 4107
   lane 105: ERROR cycle 9137: block 1 (copy1_busy): scan of 4116 cycles, not 4107
   top 4:    ERROR block 5 (tag c9) without a match sent its first egress beat 4128 cycles after
             its last ingress beat, not 4119

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 6 28 30 30

   * - level
     - number
     - change
     - what it breaks
     - caught by, or why nothing can
   * - lane
     - 23
     - ``cwe_lane_front.sv:264``, bit 61 of the table clear's write mask (way 0, slot 3,
       tag bit 1) not written
     - nothing
     - Redundant. The clear zeroes every valid bit, and an entry whose valid bit is low gives
       no candidate whatever its tag. Way 1 takes the old way 0 entry with its valid bit, so
       the stale tag bit never becomes valid
   * - lane
     - 24
     - ``cwe_lane_history.sv:78``, copy 0's refill of residue 2 inverted
     - Copy 0 reads residue 2 only when no word is wanted, which prefetches the slot about to
       be freed, and never when one is
     - ``arbiter``, block ``copies_alternate``, whose scan takes 4,108 cycles
   * - lane
     - 27
     - ``cwe_lane_history.sv:82``, copy 0 term of ``refill_second_taken[2]`` stuck at 0
     - The second refill word of residue 2 is read again in the next cycle
     - Nothing can (literal reads, see below)
   * - lane
     - 91
     - ``cwe_lane_history.sv:90``, copy 1 term of ``literal_first_taken[0]`` stuck at 0
     - A literal word of residue 0 read by copy 1 is read again in the next cycle
     - Nothing can (literal reads)
   * - lane
     - 93
     - ``cwe_lane_front.sv:109``, ``scan_active && !slot_word[7][9]`` stuck at 1
     - nothing
     - Redundant for slot 7. With the scan off the position is 0 or 4,096, and slot 7 holds a
       word past the block only once the position has reached 4,096. In each case the base word
       (position bits 11 to 3) is 0, and slot 7 is the slot kept free as the one before it
   * - lane
     - 104
     - ``cwe_lane_history.sv:79``, ``refill_second_valid[1]`` stuck at 1 in copy 1's choice
     - Copy 1 reads the upper slot of residue 1 whenever copy 0 reads the lower one. The word
       is present, in flight or the next one due, so its data is right
     - Nothing can (literal reads)
   * - lane
     - 105
     - ``cwe_lane_history.sv:78``, ``free[0][1]`` stuck at 0
     - Copy 0 never refills residue 1
     - ``arbiter``, block ``copy1_busy``, whose scan takes 4,116 cycles
   * - lane
     - 108
     - ``cwe_lane_emitter.sv:158``, the FIFO is not cleared at the end of a block
     - nothing
     - Redundant. A block ends only after the emitter has taken its last sequence, and nothing
       is pushed outside a block, so the count is 0 and the pointers are equal
   * - top
     - 4
     - lane 5, ``cwe_lane_history.sv:144``, ``extend_use[1][3]`` stuck at 1 in ``free``
     - Copy 1 never gives macro 3 to the refill or the literal reads
     - ``arbiter``, the ``copy0_busy`` block in lane 5, whose first egress beat leaves after
       4,128 cycles
   * - top
     - 10
     - lane 7, ``cwe_lane_control.sv:51``, ``block_first`` is ``phase == IDLE``
     - The lane latches ``out_tag`` and ``out_ref_tag`` in its first idle cycle, before the
       block's first beat
     - Not at the top. The top takes tags from its descriptor queue and reads the lane's tag
       outputs only in an assertion, which mutant runs leave out. The lane bench checks both
       on every beat and fails on this change
   * - top
     - 96
     - lane 5, ``cwe_lane_front.sv:120``, ``low_empty[2]`` inverted in ``refill_second_valid``
     - Copy 1 repeats copy 0's read of the upper residue-2 slot, and with both slots empty the
       upper one is read a cycle later, long before it is needed
     - Nothing can (literal reads)
   * - top
     - 99
     - lane 6, ``cwe_lane_emitter.sv:249``, ``literal_high_empty[1]`` stuck at 1
     - Copy 1 also reads the upper literal word of residue 1 when it is present, in flight or
       past the literal run
     - Nothing can (literal reads)

The five mutants marked "literal reads" only change how the macros left free are shared
between a repeated or spare read and the emitter's literal reads. At worst a literal word comes
a cycle later, and a beat leaves a cycle later during the scan with the same bytes (104 and 96
show this in some runs, 27, 91 and 99 in none). The specification fixes no cycle for the beats
of a scan. The scan time would move only if the sequence FIFO reached five entries, but the
emitter never holds more than one sequence in any run with ``out_ready`` high, so a cycle's
delay cannot reach it. During the drain there are no windows and no refill, so copy 0 is always
free and none of these paths is taken.

We checked the three redundancy arguments (23 needs none) with assertions in a scratch copy of
the lane testbench over all ten lane runs. The FIFO was empty and nothing was pushed whenever
the lane was not in a block, and the base word was 0 whenever the scan was off or slot 7 held
a word past the block.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught after
     - bar
   * - lane
     - all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - lane
     - control logic
     - 15 of 20
     - 16 of 20
     - 14
   * - top
     - all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - top
     - control logic
     - 18 of 20
     - 18 of 20
     - 14

Each draw also held one mutant that the proof showed to be equivalent, which is not counted.

Runs
----

- ``signoff run signoff/cwe_top.toml --only mutants -j 3``, before the new run. It was the
  first mutant run of the top with the new egress port.
- ``signoff run signoff/cwe_lane.toml --only bench,mutants -j 3``, after: bench 13 of 13
  items passed, mutants passed. The ten lane runs take 1.4 s together, ``arbiter`` 0.06 s.
- ``signoff run signoff/cwe_top.toml --only bench,mutants -j 3``, after: bench 16 of 16
  items passed, mutants passed. The eleven top runs take 4.8 s together, ``arbiter``
  0.6 s.

The lane's "before" figures are from the last full lane run, whose RTL is unchanged. Every run
passes with no mutant, and the draw is the same as before. Gate-level simulation and coverage
were not rerun with the new run.

After the egress mend (commit ``ade11aa``), ``signoff run signoff/cwe_top.toml --only
lock,design,bench,coverage,mutants -j 4`` passed: bench 17 of 17 items, coverage 3 of 3,
and mutants 29 of 30 over all modules and 18 of 20 in control logic, with one mutant proved
equivalent. The survivors are the three known above (10, 96, and the emitter's
``literal_high_empty[1]`` stuck at 1, now number 98), and none lies in the egress.

After the loads under the drain (commit ``26a45d8``, benches of ``b958eed``), the lane's
``signoff run signoff/cwe_lane.toml --only bench,coverage,mutants -j 3`` gave 28 of 30 and
16 of 20, and the top's ``--only bench,coverage,mutants -j 4`` 30 of 30 and 18 of 20. The
survivors are the known ones under new numbers: lane 23, 28 (was 27), 91, 93, 102 (was 104)
and 106 (was 108, now at ``cwe_lane_emitter.sv:160``), and top 96 and 98 (the emitter's
``literal_high_empty[1]``, now at line 266). Top 10 is gone, since the lane now latches its
tags at the scan start and has no ``block_first`` output. In a drain the next block's load
now takes two macros of each copy in its cycles, and the literal reads take the macros left
free as before, so the "literal reads" argument above still holds: at worst a literal word
comes a cycle later. Argument 108 (now 106) holds as written, since the FIFO still empties
before a block ends and the lane passes through a cycle of LOAD, outside a block, between a
drain and the next scan.

After the 32-entry sequence FIFO (commit ``fcf5ab9``) and the loading drain, credits and lane
period (commits ``532716f`` and the bench of the commit after it), ``signoff run
signoff/cwe_lane.toml --only lock,design,bench,coverage,mutants -j 2`` gave bench 15 of 15,
lines 99.7% and branches 99.7%, and mutants 28 of 30 and 16 of 20; ``signoff run
signoff/cwe_top.toml --only lock,design,bench,coverage,mutants -j 4`` gave bench 17 of 17,
lines 99.8% and branches 99.5%, and mutants 30 of 30 (one proved equivalent) and 18 of 20. The
survivors are the known ones under new numbers: lane 24 (was 23, the table clear's write mask),
28, 91, 94 (was 93), 103 (was 102) and 108 (was 106, now ``cwe_lane_emitter.sv:161``, the
FIFO clear at the end of a block, redundant as argued above with 32 entries as with 8), and top
96 and 98 (the emitter's ``literal_high_empty[1]``, now at line 267). None lies in the egress
arbiter or the dispatch. The arbiter's change with draining lanes barred from credits, which no
block time catches, is caught by the testbench's bound on the beats that pass a drain without a
match (``make check-drain-share-bad``).
