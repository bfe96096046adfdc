Literal-run streams of varied length: loading drain, credits and lane period
=============================================================================

With the next block loading under the drain (``26a45d8``), the one-in-two and one-in-four
literal-run streams met the bound, but streams whose runs and text vary in length did not.
Stream a has, with equal chance, blocks without a match and blocks that repeat a run of 600
to 1,400 random bytes and 50 to 400 bytes of word text; stream b has 40% blocks without a
match, 30% such literal-run blocks and 30% ordinary blocks (the model's generators and
blocks made of random, zero, text, byte-run, repeat, small-alphabet and copied pieces). Both
have 80 blocks, with a PI error in about one block in eight (``tests/cases/top/
generate_literal_streams.py``). On the RTL of ``4ea53be``, ``make check-egress-workloads``
(eight sets each) failed 7 of 8 sets of stream a with eight lanes (longest block 5,036
cycles in its lane), 1 of 8 with six lanes (4,722) and 3 of 8 sets of stream b (5,107).

Cause
-----

A trace of each lane's load, scan start, front stalls and drain (a monitor bound into the
lane, kept outside the tree) on stream a, set 1, showed three parts adding up in one block:

- the front of a literal-run block stopped for up to 444 cycles: the arbiter gave lanes
  still scanning every other beat, shared round robin among all of them, and the emitter's
  8-entry FIFO filled about four sequences after a run began to wait;
- drains of blocks without a match took up to 715 cycles for 293 beats, so the load under
  such a drain held the ingress port as long;
- lanes that had finished their block waited up to 307 cycles for the port or the spacing.

Runs
----

Each variant ran the streams a (8 and 6 lanes), b (8 lanes), one-in-two (8 lanes) and
one-in-four (6 lanes), eight sets each, with the bench's stop after 20 errors lifted so
that the lane times of a whole run were seen (the bench's check of the old alternation
rule failed on every variant that changed it). Longest block in its lane:

.. list-table::
   :header-rows: 1

   * - variant
     - stream a, 8 lanes
     - stream b
     - finding
   * - lane period 4,450 / 4,520 / 4,580 cycles, old arbiter
     - 5,229 / 5,274 / 5,271
     - 4,702 / 4,682 / 4,684
     - the period alone does not stop the fronts
   * - sequence FIFO 16 / 32 entries, old arbiter
     - 5,266 / 4,835
     - 4,676 / 4,649
     - 32 entries end most stalls; slow drains and waits remain
   * - FIFO 32, the loading drain first, scanning before other drains
     - 4,627
     - 5,061
     - other drains, among them the padding of a block whose lane had moved on, can wait
       behind every other class, and the lane's new block behind them: 640 cycles in a
       trace of the same order with credits for scanning lanes only (5,079)
   * - as above, every lane but the loading one earns a credit every 8 / 6 / 4 cycles
     - 4,695 / 4,687 / 4,718
     - 4,587 / 4,625 / 4,627
     - no starvation; within 5 to 20 cycles of the bound
   * - credits every 6 or 8 cycles with a lane period of 4,480
     - 4,630 / 4,642
     - 4,565 / 4,660
     - the period keeps loads and drains of different lanes apart
   * - credits every 6 / 4 cycles, period 4,480, credit beats at most every other cycle
       while the loading drain has a beat
     - 4,610 / 4,631
     - 4,564 / 4,615
     - the loading drain keeps at least half the port; 16 further sets of a and b: 4,678
       / 4,630

The last row with credits every 4 cycles is the design (``fcf5ab9`` for the lane's FIFO,
``532716f`` for the top). A FIFO of 16 entries, with credits every 6 cycles and the period,
failed on 2 of 16 further sets of stream a (4,765).

Result
------

``make check-egress-workloads`` from the tree of ``532716f`` (56 runs, eight sets each) and the same
script on sets 9 to 24 of streams a (8 and 6 lanes) and b (8 lanes), with the sign-off bench
and its checks:

.. list-table::
   :header-rows: 1

   * - stream
     - lanes
     - sets
     - longest block in its lane
     - blocks over 4,700
     - cycles per block (bench figure)
   * - a
     - 8
     - 24
     - 4,633
     - 0
     - 4,480 to 4,566
   * - a
     - 6
     - 24
     - 4,583
     - 0
     - 4,480 to 4,506
   * - b
     - 8
     - 24
     - 4,615
     - 0
     - 4,480 to 4,504
   * - one-in-two
     - 8 and 6
     - 8 each
     - 4,480
     - 0
     - 4,480
   * - one-in-four
     - 8 and 6
     - 8 each
     - 4,480
     - 0
     - 4,480

With seven lanes (the same script with ``WORKLOAD_RUNS="a:7 b:7 p2:7 p4:7"``, sets 1 to 8, on
the tree of ``5eca211``, whose RTL is that of ``532716f``), every run passed: stream a's longest
block in its lane 4,590 cycles (bench figure 4,480 to 4,515), stream b's 4,547 (4,480 to
4,503), and the one-in-two and one-in-four streams 4,480. ``make check-egress-workloads`` now
also runs streams a and b with seven lanes (72 runs).

Every run passed the bench. On sets 1 to 8 of streams a and b with eight lanes the trace
monitor gave, as the largest of any block: a load of 466 cycles, a front stall of 187
cycles, and 267 cycles from a drain's start to the lane's next load. The top bench's
``arbiter`` run now also runs streams a and b (set 1 of each, committed as case sets
``stream_a`` and ``stream_b``); on the current RTL it passes, at 4,537 cycles per block on
stream a and 4,480 on the others.

``make check-egress-workloads-bad`` fails as it must on the RTL of ``d458606`` (one-in-two,
4,906 cycles) and of ``4ea53be`` (stream a, 8 lanes, set 1: 4,813; 6 lanes, set 2: 4,722;
stream b, set 1: 5,107). ``make check-drain-share-bad``, on the arbiter with draining lanes
barred from credits, fails on the new bound of beats passing a drain without a match (49
beats, over 18); on that arbiter no block went over 4,700 cycles, so only that bound
catches it.

The arbiter's assertion (the loading drain is not passed over in two cycles running while it
has a beat and the queue has room) stopped a Verilator build with ``--assert`` of the top
bench on stream a at 6.9 us when the rule that credit beats take at most every other cycle
was taken out of a copy of the arbiter.

Open
----

- The bound does not hold for any data: runs of 1,000 to 3,000 literals that close in seven
  lanes together, each followed by dense text, would stop the last lane's front for about
  700 cycles (Specification, Cycle budget). This is reasoned, not run.
- The margin on the streams run is 67 cycles (4,633).
- Both levels are to be laid out again at this RTL and signed off.

Layout at this RTL
------------------

Lane. With the 32-entry FIFO the lane synthesizes to 44,022 cells (was 37,182), and the
outline frozen at 139.212 x 116.370 um would have started at 58.2%. The outline is derived
again at 52% (commit ``0b142ec``): 146.988 x 122.850 um, 52.09% at the start. A first pass
(``make lane-final lane-views`` from ``0b142ec``) had setup +88 ps at SS and hold +10 ps at FF
in its final report, and its ``signoff run signoff/cwe_lane.toml -j 3 --record`` failed one
check: clock slew 94.2 ps at TT (limit 60) at ``u_emitter.pending[16]/CLK``, 19 of 6,241
clock pins over. CTS had left the buffers of the packer's gated subtree stacked at its clock
gate (x = 84.1 um), and one leaf net ran 33 um west to packer registers. The CTS repair now
moves a leaf buffer more than 12 um from the centroid of its registers to that centroid
(commit ``7bc458e``; four buffers of the packer's tree moved 32 to 41 um). The second pass from
CTS on: setup +86 ps at SS, hold +21 ps at SS and +9 ps at FF, 47,458 cells, 6.8% SLVT, no
electrical violator, 0 routing violations (final report, ``final_figures_func.txt``). Its
sign-off (``signoff run signoff/cwe_lane.toml -j 3 --record``) failed the same check: 98.4 ps
at ``u_emitter.pending[103]/CLK``, 14 pins over. That leaf net carried a dummy load of the tree,
which the rule took for a sink that is not a register, and most of its registers sat by the
gate while a few lay 35 um west. From commit ``c8d6363`` the rule judges a leaf by its farthest
register (20 um), ignores the dummy loads and moves them with the buffer, and puts the buffer
at the middle of its registers' box; on the CTS database of the second pass it moves three more
buffers (28.0 to 44.4 um from their farthest registers). All other checks of both sign-off runs
passed but the locked die area goal, which is listed.

The third pass (``make lane-final lane-views LANE_NUM_CORES=8`` from ``c8d6363``, from CTS on)
moved seven leaf buffers of the packer's gated tree, 28.0 to 46.6 um from their farthest
registers, to the middle of their registers, and ten macro clock buffers as before. Final
report: setup +86 ps at SS, hold +18 ps at SS and +10 ps at FF, 47,448 cells, 6.8% SLVT, no
electrical violator, 0 routing violations. Its sign-off (``signoff run signoff/cwe_lane.toml -j 3
--record``, on the tree of the commit that lands this record) gives SIGNOFF OPEN with 27 checks passed and only the
listed die area goal open (18,057 um2 against the locked 16,201): clock slew 18.1 ps at TT (was
98.4), port registers at most 18.7 ps off their mean at TT, setup +86.2 ps at SS
(``u_front.position[4]`` to ``u_front.s1_bytes[155]``), hold +18.0 ps at SS and +10.1 ps at FF,
IR drop 0.72% VDD and 0.76% VSS, 64.19 mW at TT on the workload, drc, lvs, routing, gatesim, rtl,
equiv, coverage and mutants passing. Its figures are the lane's rows of ``runs/signoff.csv``.
``runs/cwe_lane_route.png`` shows this pass (``make lane-route-image``).

Top. A trial run of the top at this RTL on the first lane views (``make top-eco`` from
``0b142ec``): 22,924 synthesized cells (was 21,927, the arbiter's credits and the lanes'
period counters), die 635.952 x 307.700 um; at placement setup -298.7 ps on the reset net's
buffer chain into ``u_egress.u_format.lane_crc`` (the arbiter's own worst path, from a credit
register through the grant to the format stage, had +70.1 ps); after the tree, setup +20.6 ps
and hold +10.0 ps, mean clock insertion at the port registers 652.8 ps at SS with the worst
14.2 ps off it (31.9 ps at FF); global route without overflow, setup +20.1 ps and hold
+10.0 ps. It was stopped in detailed routing, since the lane's second pass changed the lane's
timing views, and the top was started again from its synthesis on them.

Top on the lane's third pass (``make top-eco TOP_NUM_CORES=12``, from ``d27f0b5`` on): the new
lane views restart the top from synthesis (22,924 cells, as in the trial); placement reads setup
-298.8 ps on the same reset-net path, and after the tree the port registers' mean insertion is
653.5 ps at SS with the worst 13.5 ps off it (30.2 ps at FF). The global route stage has not yet
passed at this RTL. In order:

1. The stage's first route reaches no overflow after extra iterations. The tap balance at global
   route then puts 20 delay buffers at 12 taps and routes the changed nets incrementally, the
   taps' load nets among them, which are the trunk's long branches; that route left one or two
   tracks of overflow in six routing cells of the spine's middle (x 341 to 358 um, y 159 to
   164 um, and one at 427, 148 um), where the eight lanes' queue registers, their clock gates and
   their trees meet, and the stage stopped with GRT-0116.
2. ``route_clock_changes`` (``flow/top/clock_common.tcl``) routes every net again when a balance's
   incremental route leaves overflow. Its first version (``3a75c77`` mends it) looked for the
   report under the name it had given, but an incremental route writes it under the last full
   route's name, so it saw nothing and the stage went on with the overflow; the run was stopped.
   The mended version routed every net again, which left two crossing nets over lane 0's east
   edge with a horizontal step over the lane, where no horizontal layer is left (one track of
   overflow each), and the stage stopped.
3. The taps get their chains before the stage's route, measured on a first route of every net
   (``1c76491``; the first try stopped with a floating point exception in ``insert_buffer``,
   since the detailed placer had no grid yet, ``eb4a5b6``). The first route had no overflow; the
   stage's route with the chains in place left the same two crossing nets over lane 0 (2D
   overflow 2, 5,775 after layer assignment).
4. M7 keeps all its tracks (``fd9ef86``; 10% had been held back). The stage's route with the
   chains then reached no overflow. The ring balance's and the port balance's incremental routes
   each left overflow in the spine's middle, the port balance's with no cell changed, and each
   time every net was routed again to no overflow. Then the second reading of the constraints in
   the session stopped in the port budgets' guard of ``/opt/signoff/sdc.tcl`` (an input delay with
   a reference pin that OpenSTA can't replace): the guard keys its record by the clock object,
   which a new reading creates anew.
5. The taps before the route are read on the stage's own constraints (``0ebb9dd``, ``3998272``),
   so that the constraints are read again only once. That reading, with every exception, took
   about 14 minutes. The stage then passed: its route with the chains (27 delay buffers at 13
   taps) reached no overflow; the ring and port balances' incremental routes again left
   overflow in the spine's middle and every net was routed again to none, twice; the port
   registers' mean insertion is 712.1 ps at SS with the worst 29.0 ps off it (448.6 ps and
   38.9 ps at FF); setup repair went from -160.4 ps to +20.4 ps (126 buffers, 321 cells resized)
   and hold repair to +10.0 ps (235 buffers), and the last incremental route left no overflow.
   Detailed routing started from it at 06:57 UTC; its result and the ECO passes are not yet
   recorded.

That an incremental route with no cell changed leaves overflow where the stage's route had none
suggests that the clock rule, which ``route_clock_changes`` sets again on every clock net before
it routes (``clock_ndr.tcl``), takes back the rule that the router had dropped on congested clock
nets (GRT-0273, seen on a queue clock net of the spine's middle in a test route); this is not yet
shown. The port registers' mean insertion at global route (712.1 ps at SS) is 62 ps over the
specification's 650 ps; on the bounded-wire build the mean fell from 646 ps at global route
to 551 ps routed (run table), and the routed result here is not yet known. The top's
figures in the README stay those of ``4ea53be`` until the top passes at this RTL.
