Cardoon-CWE
===========

Cardoon-CWE is the compress-then-protect write engine of an enterprise NVMe SSD controller. It
takes 4 KB logical blocks from the host write buffer manager as 520-byte sectors, checks their
T10 protection information, compresses each block to the LZ4 block format in one of eight
lanes, and returns the compressed bytes as new 520-byte sectors with fresh PI. It is built in
ASAP7 for 850 MHz at the slow corner, on a memory release without the single-port 256x64 SRAM,
as a top level (`cwe_top`) that places a hardened lane partition (`cwe_lane`, 8 SRAMs and
2 register files each) eight times.

![Placed top level: eight lanes in two rows of four, the spine between them with the top's cells, the north strip with the port registers, and the pins](runs/cwe_top_place.png)

**Status: the RTL changed again at commits `fcf5ab9` (lane: a 32-entry sequence FIFO) and
`532716f` (top: the drain of the lane being loaded sets the ingress's pace, lanes earn egress
credits, and each lane takes a block no sooner than 4,480 cycles after its last). It mends
streams of literal runs of varied length on which blocks took up to 5,107 cycles in their lane;
every block of the 104 stream runs of `runs/literal_streams.rst` now stays within 4,633.
The lane is laid out and signed off at this RTL: its third pass (`make lane-final lane-views`
from `c8d6363`, outline derived anew at 52%, 146.988 x 122.850 um) gives SIGNOFF OPEN with 27
checks passed and one open, the locked die area goal, which states the outline before the FIFO
and so misstates the requirement's 52% start at this RTL (listed in `signoff/pending`). The top
(635.952 x 307.700 um) is being laid out again on that lane's views; until it is, the top's
figures below are those of its signed database at the RTL before this change (commit
`4ea53be`, the third ECO pass `eco3` with the scripts of `7c276c2`, SIGNOFF PASS at that RTL),
and are not figures of the current RTL. The top's global route stage at this RTL passed (setup
+20.4 ps, hold +10.0 ps, no overflow, port registers' mean insertion 712.1 ps at SS on the global
route's estimate) and its detailed route was running at this commit; the record is in
`runs/literal_streams.rst` (Layout at this RTL).**

- Lane at the current RTL (third pass, `c8d6363`): 27 of 28 checks pass, die area goal open
  (listed); setup +86.2 ps at SS, hold +10.1 ps at FF, clock slew 18.1 ps at TT, IR 0.72% VDD,
  64.19 mW, 6.8% SLVT (`runs/literal_streams.rst`, Layout at this RTL); its hand-off views and
  reports are rebuilt (`runs/cwe_lane_reports.rst`).
- Top at `4ea53be`: SIGNOFF PASS, 29 checks, on the third ECO pass's database (`eco3`);
  `make check-flat-timing`, top floorplan, scan, SLVT and memory pass (`runs/literal_runs.rst`,
  Second pass, Third pass). Its hand-off views and reports are of that database
  (`runs/cwe_top_reports.rst`).

RTL freeze: the RTL is frozen at commit `3871b35`. From there on an RTL change needs a reason from
a report, a review or a failing test, given in its commit. Since then the lane's assertions
changed (commit `9f4946e`, for the top's gate-level runs), and the egress port's read pointer
copies count a registered copy of the read (commit `4931010`), because the routed top missed setup
by 108.5 ps at SS on them. The egress keeps each block's length, draining class and descriptor
with the block, and gives lanes still scanning one turn after every eleven drain beats, with
blocks started at least 320 cycles apart (commit `ade11aa`), because testbench runs returned a
block with the next block's length and tag and lanes took up to 5,224 cycles a block
(`runs/egress_blocks.rst`). The lane loads its next block under the drain, the egress classes
alternate, the ingress honours the lane's `in_ready` within a block and dispatch prefers lanes
that are not draining (commit `26a45d8`), because literal-run streams still took lanes up to
4,906 cycles a block (`runs/literal_runs.rst`). The emitter's sequence FIFO holds 32 entries (commit `fcf5ab9`), and the egress
serves lanes with a credit, then the loading drain, then lanes still scanning, then other
drains, with a 4,480-cycle period for each lane at the ingress (commit `532716f`), because
literal-run streams of varied length took lanes up to 5,107 cycles a block
(`runs/literal_streams.rst`).

Targets and results
-------------------

Lane figures are of the current RTL: its `signoff` run on the third pass (`c8d6363`), whose
figures are the lane's rows of `runs/signoff.csv`. Top layout figures are of the signed top at the
RTL of `4ea53be`, before the current RTL (its `signoff` run on the `eco3` database, the top's rows
of `runs/signoff.csv`), unless the row names another run; each row says which. The throughput,
cells and mutant rows are of the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 5% OCV, 35/8 ps uncertainty | lane (current RTL): setup +86.2 ps at SS (`u_front.position[4]` to `u_front.s1_bytes[155]`), hold +18.0 ps at SS and +10.1 ps at FF; top (`4ea53be`): setup +20.4 ps at SS (`u_core_reset_sync.reset_out_n` to `u_egress.u_port.read_pointer[0][0]`), hold +15.0 ps at SS and +9.3 ps at FF | `signoff` slack check, both levels |
| flat timing | both levels flat, SS and FF, both modes | at `4ea53be`: func setup +20.4 ps, func hold +15.0 ps at SS and +6.9 ps at FF, shift hold +30.7 / +8.1 ps; not yet run at the current RTL | `make check-flat-timing` on the `eco3` database (`runs/literal_runs.rst`) |
| clock insertion, port skew | 600 ps at SS, allowed to rise by 50; port registers within 5% of the period of the mean | top (`4ea53be`): mean at the port registers 660.5 ps at SS (10.5 ps over), 512.2 ps at TT, 428.3 ps at FF; worst port register 50.0 ps (SS), 53.3 ps (TT), 56.5 ps (FF) off it; clock slew 48.6 ps at TT (at most 60); lane (current RTL): clock slew 18.1 ps at TT, port registers at most 18.7 ps off their mean | `signoff` clocks check |
| slew, capacitance | 320 ps, no capacitance miss | lane (current RTL): no pin over (worst 276.1 ps at SS), no capacitance miss (worst 16.4 fF of 23.0); top (`4ea53be`): no pin over at any corner (worst 268.3 ps at SS, at `_27222_/C`), no capacitance miss (worst 16.4 fF of 23.0) | `signoff` electrical check |
| hold repair | (cell count) | top (`4ea53be`): 1,177 hold cells after the tree, 261 more at global route; in the ECO's second and third passes 15 delay cells on pins and 14 hold buffers | `runs/literal_runs.rst` |
| I/O budgets | 470 ps ingress and egress, 5 ns ring | top (`4ea53be`): met in both modes; the worst output path, `egress_valid`, has +106.4 ps at SS | `signoff` slack check, `make reports-top` |
| routing, DRC, LVS | zero violations, clean | lane (current RTL): drc, lvs and routing pass, wire 316,850 um; top (`4ea53be`): drc, lvs and routing pass, wire 645,199 um | `signoff` |
| throughput | at most 4,700 cycles per block | 4,480 cycles per block on the workload, random, dictionary, alternating and literal-run sets, 4,537 on stream a; longest time of one block in its lane over 104 literal-run stream runs 4,633 | top testbench and `make check-egress-workloads` at `532716f`, `runs/literal_streams.rst` |
| hash to compare | at most 6 cycles | 5 for every position | `make check-latency` |
| SLVT share | at most 28% per level | lane 6.8% (current RTL); top 8.2% (`4ea53be`) | `make check-slvt` on the final databases |
| lane outline | about 1:1.2, 52% start | 146.988 x 122.850 um (1.2 wide to 1 high), 52.09% start, at the current RTL | `make check-lane-floorplan` on the third pass |
| top outline | about 2:1, channels at most 12 um | 635.952 x 307.700 um (2.07:1), channels 11.988 um, at the current RTL | `make check-top-floorplan` on the placed top of this RTL |
| memory | no `fakeram_256x64` | none at either level | `make check-memory` |
| cells | about 224,000 and 80 macros | 375,100 synthesized at the current RTL (8 x 44,022 + 22,924) and 80 macros, a corrected estimate with its reason in the specification (Levels, Size) | `signoff` size check (lane), `make top-synth`, `runs/sizing.rst` |
| scan | full scan, every chain flushed | lane (current RTL): 2 chains of 3,120 and 3,121 flops (9,395 shift cycles); top (`4ea53be`): 16 chains of 46,492 flops (8,750 shift cycles), flushed on `eco3` | `make check-scan` |
| IR drop | 1.0% lane, 2.0% top | lane (current RTL): 0.72% VDD, 0.76% VSS; top (`4ea53be`): 1.83% VDD, 1.71% VSS (390 bump points a rail, worst inside lanes 7 and 4) | `signoff` ir check |
| power | activity of the workload | lane 64.19 mW (current RTL), top 507.7 mW with its lanes (`4ea53be`), at TT | `signoff` power check |
| RTL comparison | every register paired and equal | lane (current RTL): `rtl` (6 of 6) and `equiv` (6 of 6) pass; top (`4ea53be`): `rtl` (7 of 7) and `equiv` (6 of 6) pass | `signoff` |
| mutants, coverage | 26/30 and 14/20 caught, 90% lines and branches | lane 28/30, 16/20, 99.7%/99.7%; top 30/30, 18/20, 99.8%/99.5% | `runs/mutants.rst`, `signoff` coverage and mutants checks |

What is closed and what is open
-------------------------------

Closed: the specification and interface (`doc/`), the design review with the review of the new
clocking plan, the reference model, the RTL of both levels, both self-checking testbenches with
their runs (the top's `framing` run checks blocks whose framing disagrees with `ingress_first`,
and its `arbiter` run takes streams a and b of literal runs of varied length), coverage and
mutants in CI, the constraints of both modes, the mend of the literal-run streams with its
tests (`make check-egress-workloads`, 72 runs with 6, 7 and 8 lanes, which `make check-egress-workloads-bad` runs on
the RTL before each of the two mends, where they fail), the supply bump list generated from the
bump pattern (`signoff/bumps.py`, `make check-bumps`), and the project's own checks, which each
fail on a bad input (`make check-faults`). At the RTL of `4ea53be`: both levels from RTL to GDS
with SIGNOFF PASS (lane on its rebuild, top on `eco3`), flat timing across both levels, and the
hand-off views and reports by make. At the current RTL: `signoff run --only
lock,design,bench,coverage,mutants` at both levels (`runs/mutants.rst`); the lane from RTL to GDS
with every check of its `signoff` run passing but the listed die area goal, its floorplan, scan,
SLVT and memory checks, and its hand-off views and reports.

Open:

- The top laid out again at the current RTL on the lane's third pass, signed off, with flat
  timing, the project's checks and the hand-off views on the new database, and the top's figures
  above replaced by theirs. Until then the top's layout and netlist checks of `signoff` do not
  hold at the current RTL; they are listed in `signoff/pending`.
- The lane's locked die area goal (16,201 um2) states the outline before the 32-entry FIFO; the
  requirement's 52% start at the current RTL needs 18,057.5 um2, so the goal stays open and is
  listed in `signoff/pending`.
- The mean clock insertion at the port registers, 660.5 ps at SS on `eco3`, is 10.5 ps over
  the specification's 650 ps. Column 2's clock tap came out about 100 ps after the others at
  global route, and the tap balance lifts every tap to the latest (`runs/literal_runs.rst`).
  The new layout of the top may move it either way.
- `make signoff` in one go from a clean checkout with the three ECO passes, and release 1.0,
  which waits for that run.

Known weaknesses: the sign-off bench may not look inside the top, so the time of each block in
its lane and the spacing of block starts at the lanes are checked only by the lane monitor of
`make check-egress-workloads`, and the bench's own bound is the port-level one (a block starts
at most 4,700 cycles after the block eight places before it); no bench run starts a scan late
after a drain, so the bound on such a block's first egress beat is not exercised; that no block
passes 4,700 cycles is shown for the streams run (worst 4,633, 67 cycles in hand), and it does
not hold for any data: runs of 1,000 to 3,000 literals that close in seven lanes together, each
followed by dense text, would stop the last lane's front for about 700 cycles (reasoned, not
run; Specification, Cycle budget); the arbiter's assertion that the loading drain takes at least
every other beat was seen to fail on an arbiter without that rule only in a Verilator build with
`--assert`, not through a project check; the lane keeps its
hold at the history macros' write pins only through a repair margin in the flow's SDC; the
limits of the egress checks listed in `runs/egress_blocks.rst`; the mutant survivors at the two
levels that no test can reach (`runs/mutants.rst`); in mode shift the project's timing reports
(`make reports`) and the flat check leave out every register behind a clock gate, since OpenSTA
passes no clock edge through a gate whose test enable is held at 1, so sign-off's shift figures
are the ones that stand (`runs/cwe_top_reports.rst`). On the signed top of `4ea53be`, the first
ECO pass's own detailed route ended with 3,512 markers that a fresh run of the router's checker
does not find; the port registers' skew at FF is 56.5 ps of 58.8; hold at FF has 9.3 ps in hand
at the top and 6.9 ps flat; setup at SS 20.4 ps. The ECO passes' scripts were written for that
layout and have not run on a layout of the current RTL. The top's spine is crowded in its middle,
where the eight lanes' queue registers and their clock trees meet, and M7 over lane 0's east edge
fills with crossing nets. On the layout of the current RTL the global route stage passed only
after five tries: its incremental routes after the clock balances leave overflow in the spine's
middle, even with no cell changed, so the flow routes every net again when that happens
(`flow/top/clock_common.tcl`); the taps get their delay chains before the stage's route, read on
the stage's full constraints, which takes about 14 minutes (`flow/top/route_setup.tcl`); and M7
keeps all its tracks (`runs/literal_streams.rst`, Layout at this RTL). Why an incremental route
with no cell changed leaves overflow is not yet shown.

Building and testing
--------------------

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 kit, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout. `build/` holds every generated file.

| command | what it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: both levels' benches, coverage and mutants; the lane's flow through global placement with its floorplan check and early sign-off; the top's netlist with its early sign-off; four-state, latency, SLVT and bump list checks |
| `make lane-final lane-views` | the lane to GDS, and its views for the top |
| `make top-final` | the top to GDS, on the lane's views |
| `make top-eco` | scripted repair on the routed top in three passes, each rerouting only the nets that it changes and written with its final report and GDS: `eco` (`top-eco-1`), then `eco2` (`top-eco-2`: delay cells on data pins under 5 ps of hold, clock leaf splits) and `eco3` (`top-eco-3`: delay cells on data pins under 8 ps of hold), whose database sign-off, the checks and the hand-off read; `make top-eco-reroute` reroutes the first pass's database around the markers that its route left (variant `eco_route`, not read by sign-off); `make top-signed-netlist` writes the signed database's netlist and SPEF again where its final report did not leave them |
| `make handoff`, `make reports` | the hand-off views of both levels (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the top's stand-alone SDCs and pin order file) in `build/handoff`, and timing and IR reports in `build/reports` |
| `make checks`, `make check-faults` | the project's own checks on the final databases (floorplans, scan shift, four-state, latency, SLVT, flat timing, memory, bumps, literal-run streams), and each on a bad input that must fail |
| `make signoff NUM_CORES=11` | every level from a clean checkout to GDS and the top's ECO, then `signoff run` on both levels and the project's checks; the lane's sign-off runs beside the top's build and the project's checks beside the top's sign-off, at 3 threads each (`SIGNOFF_SIDE_CORES`) |

The layout stages run at a fixed thread count, 8 for the lane and 12 for the top (`LANE_NUM_CORES`,
`TOP_NUM_CORES`), at which the signed databases were built and at which placement and routing
repeat exactly. `NUM_CORES` sets the thread count of the checks and of `signoff`.

Documents
---------

- `doc/specification.rst`: the design, its size, pipeline, cycle budget, floorplans, power grid
  and clocking.
- `doc/interface.rst`: ports, formats, registers, framing errors, and what happens where requests
  meet.
- `doc/design_review.rst`: the faults found in the plan and in the clocking change, and the tests
  and runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the run table and the record of each run that decided something.
