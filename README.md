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

**Status: the lane is signed off; the top is not. Release 1.0 has not been made.** The top's
RTL changed at commit `ade11aa` (the egress, below), so every earlier layout of the top and its
sign-off runs stand for the RTL before it. The top was laid out again from synthesis at that
commit (`runs/cwe_top_egress_build.rst`): it routed to zero violations before its ECO, and the
ECO (`make top-eco`, database `eco`) closed timing in the flow's final report (setup +8.2 ps at
SS, hold +18.0 ps at SS and +1.0 ps at FF, extracted) but left 423 of the router's own markers in
the densest part of the spine, which sign-off's drc, lvs and routing checks do not see. A whole `signoff` run on
that database (`signoff run signoff/cwe_top.toml -j 10 --record`, started at commit `3a0e519`)
ended SIGNOFF FAIL with 28 checks passed and one failed, electrical, and that only
because its pending row for slew had nothing left to cover: the new layout has no slew miss at
any corner (worst 272.9 ps at `_27167_/C` against 320), so the row is removed. Timing passes in
both modes at SS, TT and FF (func setup +8.2 ps at SS, hold +1.0 ps at FF), as do clocks, ir,
drc, lvs and routing (whose checks do not see the router's own 423 markers). That run is not a
pass, and no run has been made since the row was removed. A reroute around the markers (`make top-eco-reroute`, variant
`eco_route`) ended its first pass with 16,453 violations and was stopped.

- The lane on the frozen outline (139.212 x 116.370 um) has SIGNOFF PASS (setup +87.6 ps at SS,
  hold +5.1 ps at FF), built at commit `4931010` (`runs/cwe_lane_route.rst`), and `signoff run
  signoff/cwe_lane.toml --release` on that build passes too (29 checks, run at commit `2ddf197`).
  Its RTL has not changed since. Rebuilt from a clean checkout at `ade11aa` (`make lane-final
  lane-views NUM_CORES=8`), it repeats that build, and `make signoff-lane NUM_CORES=3` on it gives
  SIGNOFF PASS again (29 checks, setup +87.6 ps, hold +5.1 ps, 61.3 mW). The top uses its views;
  its hand-off views and reports are built from that database (`runs/cwe_lane_reports.rst`).
- The top's last whole `signoff` run (`signoff run signoff/cwe_top.toml -j 14 --record`, on the
  `eco3` database of `make top-eco-3` at commit `3b9c16e`, configuration of `9a3dfa1`, RTL before
  `ade11aa`; record "Whole sign-off run on the eco3 database" in `runs/cwe_top_closure.rst`):
  SIGNOFF OPEN, 28 checks pass, among them drc, lvs, routing, ir (1.82% VDD, 1.70% VSS), rtl,
  equiv, gatesim, clocks and every timing item of both modes at SS, TT and FF (setup +41.7 ps at
  SS, hold +9.3 ps at FF). Open: slew, 9 pins over 320 ps at SS (up to 356.2 ps).
- Every slew miss of those runs sat at the far end of a net of about 125 um between the spine
  and the north strip, across the upper row of lanes, which has no cell row for a repeater. Since
  commit `235881f` (form of `ea34b4a`) each such crossing is a net of its own before the
  placement's repair, up a channel from a `BUFx12f` at one mouth to a buffer at the other, on M4
  to M7 (`flow/top/crossing_nets.tcl`); the build with it at `ea34b4a` read 2 slew pins at SS
  before its ECO (`runs/cwe_top_crossings.rst`). Its ECO stopped in the setup repair's
  incremental global route with GRT-0232 on a route without overflow; the ECO now allows
  congestion there and reports any that is left (`flow/top/eco.tcl`).
- The function checks of the top at `ade11aa` pass: bench 17 of 17 items, coverage 99.77% of
  lines and 99.49% of branches, mutants 29 of 30 and 18 of 20 (`runs/mutants.rst`).

RTL freeze: the RTL is frozen at commit `3871b35`. From there on an RTL change needs a reason from
a report, a review or a failing test, given in its commit. Since then the lane's assertions
changed (commit `9f4946e`, for the top's gate-level runs), and the egress port's read pointer
copies count a registered copy of the read (commit `4931010`), because the routed top missed setup
by 108.5 ps at SS on them. The egress keeps each block's length, draining class and descriptor
with the block, and gives lanes still scanning one turn after every eleven drain beats, with
blocks started at least 320 cycles apart (commit `ade11aa`), because testbench runs returned a
block with the next block's length and tag and lanes took up to 5,224 cycles a block
(`runs/egress_blocks.rst`).

Targets and results
-------------------

The lane's figures come from its `signoff` run on the build of commit `4931010`; the top's from
its whole `signoff` run on the `eco3` database (above), of the RTL before `ade11aa`, unless the
row names another run. Both runs' figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 5% OCV, 35/8 ps uncertainty | lane: setup +87.6 ps at SS, hold +5.1 ps at FF; top: setup +41.7 ps at SS (`u_egress.g_lane[2].u_lane.hold_valid` to `u_egress.u_format.stage1_data[96]`), hold +9.3 ps at FF | `signoff` (lane SIGNOFF PASS; top all timing items pass) |
| flat timing | both levels flat, SS and FF, both modes | func setup +41.7 ps, func hold +22.0 ps at SS and +2.9 ps at FF, shift hold +30.7 / +6.3 ps | `scripts/flat_timing.sh` on the eco3 database (`runs/cwe_top_closure.rst`) |
| clock insertion, port skew | 600 ps at SS, allowed to rise by 50; port registers within 5% of the period of the mean | mean at the port registers 551.3 ps at SS, 423.1 ps at TT, 350.8 ps at FF; worst port register 26.8 ps (SS), 19.4 ps (TT), 16.1 ps (FF) off it; clock slew 56.4 ps at TT (at most 60) | `signoff` clocks check |
| slew, capacitance | 320 ps, no capacitance miss | 9 pins over at SS (up to 356.2 ps), none at TT or FF; no capacitance miss (29 / 8 / 3 pins on eco2) | `signoff` electrical check: **open** |
| hold repair | (cell count) | 816 hold cells after the tree, 159 more at global route, 86 in the ECO's first pass, 14 in its second and 3 in its third | `runs/cwe_top_closure.rst` |
| I/O budgets | 470 ps ingress and egress, 5 ns ring | met in both modes; on eco2 the worst output path, `egress_valid`, had +72.9 ps at SS | `signoff`, `make reports-top` |
| routing, DRC, LVS | zero violations, clean | top: detailed route 0 violations; drc, lvs and routing pass | `signoff` |
| throughput | at most 4,700 cycles per block | 4,659 (worst of workload 4,659, alternating 4,659, random 4,636, dictionary 4,378); longest time of one lane's block in the alternating run 4,659 | top testbench at `ade11aa`, `runs/egress_blocks.rst` |
| hash to compare | at most 6 cycles | 5 for every position | `make check-latency` |
| SLVT share | at most 28% per level | lane 8.4% (build of `96b3302`); top 10.6% placed | `make check-slvt`, top placement report |
| lane outline | about 1:1.2, 52% start | 139.212 x 116.370 um (1.2 wide to 1 high), 52.16% start | `make check-lane-floorplan` |
| top outline | about 2:1, channels at most 12 um | 604.848 x 294.740 um (2.05:1), channels 11.988 um | `make check-top-floorplan` |
| memory | no `fakeram_256x64` | none at either level | `make check-memory` |
| cells | about 224,000 and 80 macros | 318,429 synthesized (8 x 37,141 + 21,301) and 80 macros, a corrected estimate with its reason in the specification (Levels, Size) | `signoff` size check, `runs/sizing.rst` |
| scan | full scan, every chain flushed | lane 2 chains of 2,504 and 2,505 flops; top 16 chains with their tails, flushed on the rebuild's placement | `make check-scan` |
| IR drop | 1.0% lane, 2.0% top | lane 0.91% VDD, 0.80% VSS (build of `96b3302`); top 1.82% VDD, 1.70% VSS (390 bump points a rail) | `signoff` ir check |
| power | activity of the workload | lane 61.3 mW, top 504.4 mW with its lanes, at TT | `signoff` power check |
| RTL comparison | every register paired and equal | top: `rtl` (7 of 7) and `equiv` (6 of 6) pass | `signoff` |
| mutants, coverage | 26/30 and 14/20 caught, 90% lines and branches | lane 28/30, 16/20, 99.7%/99.7%; top 29/30, 18/20, 99.8%/99.5% | `runs/mutants.rst`, `signoff` coverage and mutants checks |

What is closed and what is open
-------------------------------

Closed: the specification and interface (`doc/`), the design review with the review of the new
clocking plan, the reference model, the RTL of both levels (frozen), both self-checking
testbenches with their runs (the top's `framing` run checks blocks whose framing disagrees with
`ingress_first`), coverage and mutants in CI, the constraints of both modes, the lane from RTL to
GDS with SIGNOFF PASS and a passing release run, the egress mend with its tests (commit
`ade11aa`), the top's clock tree, setup, hold, routing, DRC, LVS, IR drop, RTL comparison and
flat timing on the eco3 database of the RTL before it, the supply bump list generated
from the bump pattern (`signoff/bumps.py`, `make check-bumps`), the hand-off views and reports of
both levels by make (the top's from the eco3 database of the earlier flow,
`runs/cwe_top_reports.rst`; not yet from the rebuild), and the
project's own checks, each seen failing on a bad input (`make check-faults`).

Open, each with its row in `signoff/pending`:

- the 423 router markers that the top's ECO left in the spine (`runs/cwe_top_egress_build.rst`),
  which sign-off's drc and routing checks pass; a reroute around them did not converge;
- the top's SIGNOFF PASS: its recorded run failed only on the stale pending row for slew, now
  removed; a whole run on the same database has to be made again;
- release 1.0, which waits for the top's sign-off;
- `make signoff` from a clean checkout in one go has not run; its stages and checks ran one by one.

Known weaknesses: the limits of the egress checks listed in `runs/egress_blocks.rst` (the
4,120-cycle first beat never occurs, and the rule that a lane is not granted in the cycle after
its block's last beat is seen only in the two-block stall); `u_egress.g_lane[1].u_lane.hold_clk` gates 147 registers that placement
spreads over the spine, so its branch runs late and most hold repair is there; nine mutant
survivors have no test that can reach them (`runs/mutants.rst`); the lane's hold slack of 5.1 ps
at FF lies within the 4 to 6 ps by which flat timing reads a block's hold worse (the flat check
passes at +2.9 ps); 15 nets that stopped `repair_design` with RSZ-0074 in the ECO's second pass
(10 in the third) keep their routed wires without its repair (sign-off judges them as any other); the project's IR
estimate in `make reports-top` reads 2.27% VDD at one spot of the egress CRC logic with every cell
at a toggle rate of 0.1, where sign-off, with the workload's activity, reads 1.82%.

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
| `make top-eco` | scripted repair on the routed top (`eco`), rerouting only the nets that it changes, written with its final report and GDS; its database is the one that sign-off, the checks and the hand-off read. `top-eco-2` and `top-eco-3` run a further pass from the one before, for a build whose first pass leaves misses (they last ran at commit `3b9c16e`, on the layout of the RTL before `ade11aa`); `make top-eco-reroute` reroutes the first pass's database around the markers that its route left (variant `eco_route`, not read by sign-off) |
| `make handoff`, `make reports` | the hand-off views of both levels (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the top's stand-alone SDCs and pin order file) in `build/handoff`, and timing and IR reports in `build/reports` |
| `make checks`, `make check-faults` | the project's own checks on the final databases (floorplans, scan shift, four-state, latency, SLVT, flat timing, memory, bumps), and each on a bad input that must fail |
| `make signoff` | every level from a clean checkout to GDS and the top's ECO, then `signoff run` on both levels and the project's checks |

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
