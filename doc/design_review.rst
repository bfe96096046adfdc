Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had
only the requirements and the plan. Each fault below was shown with a failing case. A
second reading of the plan added cases D1 to D4, and the cycle budget of the egress added
E1. The last column names the testbench run or flow run that covers the case. Lane runs
are those of ``cwe_lane_tb`` and top runs those of ``cwe_top_tb``, selected by
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Table updates were issued four stages before S6 decided a match. A front restarted
       after a 4-byte match hashed a position again, found itself in way 0 and emitted
       offset 0.
     - high
     - Every position enters S0 once and is inserted at S2. Only a candidate below ``p`` is
       used, and the front never restarts.
     - lane ``review`` (one bucket hit by consecutive positions); every lane and top run
       decodes each block, rejects offset 0 and compares it with the model byte for byte
   * - R2
     - A match flushed and restarted the front. A block of 8-byte matches took about 5,300
       cycles.
     - high
     - The front streams one position a cycle for every block. Positions inside a match
       are dropped at S6, and S5 compares a whole window of 9 to 16 bytes.
     - lane and top ``dictionary``, which print ``cycles_per_block``
   * - R3
     - Only the selected candidate was extended, so a 10-byte match could win over a
       40-byte one.
     - high
     - Both candidates extend side by side, each from its own copy, and S6 takes the longer.
     - lane ``review`` (older candidate longer), compared with the model's sequences
   * - R4
     - DRAIN overlapped the next LOAD, which could overwrite literals not yet drained.
     - high
     - No overlap. The lane holds one block at a time, and the table clear runs in DRAIN.
     - lane and top ``backpressure`` on incompressible blocks, lane and top ``random``
   * - R5
     - Handshake outputs came from flops with synchronous reset, so a port took a transfer
       in the cycle in which a reset arrived, or all through a reset with the clock stopped.
     - medium
     - Each is gated after its flop by its domain's reset synchroniser output.
     - top ``core_reset`` and ``ring_reset`` (asserted mid-cycle, clock stopped, access in
       the first cycle after release)
   * - R6
     - The throughput figure was a mean, so slow random blocks could hide behind fast
       repetitive ones.
     - medium
     - The goal binds ``bench_max_cycles_per_block``, the largest figure over the runs.
     - lane and top ``workload``, ``random`` and ``dictionary``
   * - R7
     - The lane's 1:1.2 and the top's 2:1 were read in different senses. Tall lanes give a
       top of at most 1.5:1.
     - high
     - The lane's ratio is height to width (about 1.2 wide to 1 high), the only reading that
       gives a 2:1 top with two rows of four and channels of at most 12 um.
     - the lane's floorplan check in CI (``make lane-check``); the top's outline and channels
       are recorded in its placement run, and no check script holds them yet
   * - R8
     - The top grid was M8 and M9 only, so the top's own rows had no path to a bump.
     - medium
     - The spine and the north strip carry the whole stack, with M7 straps up to M8.
     - top global placement (unconnected supply fails), ``signoff`` grid and ir at the top
   * - R9
     - A ring read of a counter during a core reset returned 0, or a mix of old and cleared
       bits.
     - medium
     - The node answers "not available" while the core is in reset. Held data is cleared
       only after the request falls, and a core reset aborts the fetch.
     - top ``ring`` (counter read during a core reset) and ``core_reset``
   * - R10
     - Interleaved egress beats do not return whole blocks in dispatch order.
     - medium
     - Kept. Each beat carries its tag and blocks complete in completion order. Whole-block
       output would need about 4.7 KB per lane.
     - top ``order``
   * - D1
     - A pause on ingress after the first sector let the scan run on into the previous
       block's bytes, and a block decoded to stale data with valid PI.
     - high
     - SCAN starts only after the last load beat has been written.
     - lane ``backpressure`` (a 1,000-cycle pause after the first sector, in a lane that last
       held a block of zeros) and top ``gaps`` (pauses of 200 to 400 cycles in mid-block)
   * - D2
     - LOAD had priority on the history macros under SCAN, so a candidate read waited up
       to 64 cycles and hash to compare exceeded six cycles.
     - high
     - SCAN after LOAD. The budget becomes 260 + 4,103 + about 266 cycles. An assertion
       in the lane measures hash-to-compare time per position, stalls included.
     - every lane and top run (assertion), ``dictionary`` for the budget
   * - D3
     - A core reset shorter than a ring cycle was missed by the ring node, which then
       waited for an acknowledge for ever.
     - medium
     - The ring node sees the core reset through a reset synchroniser of ``core_rst_n`` in
       the ring domain, which sets asynchronously, so a pulse of any width is held for at
       least two ring cycles.
     - top ``ring`` (2 ns core resets at several phases of a counter fetch)
   * - D4
     - The asynchronous gating of ``ingress_ready`` and ``egress_valid`` by a reset that
       falls at any time can violate the buffer manager's setup window.
     - medium
     - ``core_rst_n`` must change synchronously to ``core_clk`` while it runs, and the
       asynchronous gating stays for a stopped clock. Timed against the port budgets in one
       cycle, the path missed by 208 ps (``ingress_ready``) and 666 ps (``egress_valid``) at
       placement, since the budgets (588 ps in, 470 ps out) leave 83 ps from the west edge to
       the north pins. The interface now has the buffer manager ignore both outputs at the
       first edge after it asserts the reset, and the path is timed over two cycles.
     - top ``core_reset`` checks both outputs low at every edge of a core reset; ``signoff``
       timing of the top, mode ``func``
   * - E1
     - While a lane drains an incompressible block at 16 bytes a cycle, lanes still
       scanning compressible blocks take egress beats, and the drain can stretch by about
       100 cycles, past the 4,700-cycle bound.
     - medium
     - The next block loads under the drain, behind the emitter's literal reads, so a drain
       costs its lane only the cycles by which it outlasts that load. The drain of the lane
       being loaded takes every egress beat but those of lanes with a credit (one every 4
       cycles, at most every other beat), so the load keeps the ingress's pace. The
       emitter's 32-entry FIFO lets a scanning lane's front go on while its literal run
       waits, and each lane takes its next block no sooner than 4,480 cycles after its last,
       so loads and drains of different lanes stay apart. Data that lines up long literal
       runs in most lanes at once still takes a block past the bound (Specification, Cycle
       budget).
     - top ``workload``, the alternating, literal-run and stream a and b phases of
       ``arbiter``, lane ``overlap``, and ``make check-egress-workloads``
       (eight sets each of the one-in-two and one-in-four streams with eight and six lanes,
       of stream a with eight, seven and six lanes and of stream b with eight and seven)

Clocking change
---------------

The clock trunk of the top (Specification, Floorplan, Clock) was reviewed by a reviewer who had no
part in it, with the requirements, the plan, the changed specification and the flow scripts, on
two trial databases after the tree (placement of the derived-outline build) and a global route of
one of them in memory. Cases C1 to C13 are that review's. The fixes below went into the top build
that followed, whose tree and global route are recorded in ``runs/cwe_top_trunk.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Scan stitching clocks each lockup latch at a lane's scan input from the gated net of the
       last top flop of its chain, but places it at the lane's pin. Two latches at x 78.8 um on
       ``u_egress.g_lane[1].u_lane.hold_clk``, whose 134 flops lie at x 270 to 311 um, stretched
       that gate's tree to 232 um, left the branch 88 to 97 ps late and a port register
       (``hold_data[55]``, first of chain 10) 105.3 ps from the mean.
     - high
     - The lane lockup latches move to the ungated core clock before the tree and hang on the
       nearest column's register tap. In shift every gate passes the clock, so the edge is the
       same.
     - top tree step, ``clock_trunk:`` and ``port_balance:`` lines; ``signoff`` clocks
   * - C2
     - 42 register clock pins over the 60 ps clock slew limit at TT, most on trees stretched by
       the latches of C1 and on ``ready_seen`` (C6).
     - high
     - C1 and C6. No limit on the sink cluster diameter was added.
     - ``signoff`` clocks (clock slew)
   * - C3
     - At global route the core mean rose from 629 to 705 ps at SS and the ring's only to 652, so
       mode shift missed hold at the ring outputs by 39.7 ps. The flow never saw these paths.
     - high
     - The ring chain is sized again on the global route's parasitics (``ring_balance``). The
       flow constraints do not time the ring ports against ``scan_clk``; mode shift judges them.
     - top global route step, ``ring_balance:`` lines; ``signoff`` slack, mode shift
   * - C4
     - The balance ran on the placement estimate only. Globally routed, the trunk used M4 and M5,
       one run detoured (116 um for 75.5 um), the taps spread from -49.5 to +21.3 ps of the mean
       at SS, and lanes 2 and 6 moved 80 ps against 29 ps for lanes 0 and 4.
     - medium
     - Every tap is brought level again on the global route's parasitics (``tap_balance`` at
       global route, to the latest tap or at most 50 ps over the mean). The trunk is not
       pre-routed on M6 and M7.
     - top global route step, ``tap_balance:`` lines
   * - C5
     - A gate's enable loses the depth of its gated tree. ``u_egress.g_lane[2].u_lane.u_hold_gate``
       started at -264.9 ps and ended at -1.9 ps after repair. The ingress gates' enables start in
       the spine, not at the ingress pins, and pass.
     - medium
     - C1 shortens the gated trees. Repair after the tree takes the rest.
     - ``signoff`` slack, clock gating checks
   * - C6
     - The north strip was split at the die's middle, so ``ready_seen`` (egress port, x 295.9 um)
       hung at the far end of the ingress half's tree, 40.9 ps late with 96.9 ps of clock slew.
     - low
     - North strip cells go to the tap of their port's half by module.
     - top tree step, ``clock_trunk:`` lines
   * - C7
     - FF against SS: no fault on the placement estimate (taps within 13.5 ps, port registers
       within 53.0 ps at FF).
     - low
     - none needed; C4 covers global route
     - ``signoff`` clocks at FF
   * - C8
     - OCV and the regrouped chains: no fault (shift hold clean at SS and FF after the tree).
     - low
     - none needed
     - ``signoff`` slack, mode shift
   * - C9
     - Trunk and channel buffers: legal rows, no overlaps, trunk buffers moved at most 2 um.
     - low
     - none needed; routing and DRC not yet run on them
     - ``signoff`` placement, routing and drc
   * - C10
     - Lane clock pins driven directly: 14.2 ps of slew at TT, reached without overflow.
     - low
     - none needed
     - ``signoff`` clocks
   * - C11
     - The tree step did not restart when ``config.mk`` changed its trunk or raise settings.
     - low
     - ``config.mk`` joins the tree step's restart list.
     - ``make -n top-cts`` after a change
   * - C12
     - Comments and the specification disagreed with the code (raise limit, lanes on the tree
       builder, 40 ps a stage against 49 to 53 ps measured, late branches that cannot move).
     - low
     - Comments and the specification follow the code.
     - reading
   * - C13
     - Two setup misses at SS after the tree's repair: ``scan_out[14]`` -34.8 ps and
       ``stage1_held[51]`` -25.9 ps. At global route the east column's ``scan_out`` ports
       still missed (-80.9 ps on 11 endpoints with the egress beat count): a lane's own path to
       its ``scan_out`` pin takes 387 ps from its clock pin at SS, and the port on the west edge
       is about 500 um away, against half a period.
     - medium
     - Each chain ends on a top flop near the ``scan_out`` ports, so the lane's output has a
       whole period to an SI pin. After the tree of the rebuild the ``scan_out`` ports meet.
     - ``make check-scan`` on the rebuild's placement (16 chains flushed); top tree step;
       ``signoff`` slack
