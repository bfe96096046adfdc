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

**Status: the lane is signed off; the top is not.**

- The lane on the frozen outline (139.212 x 116.370 um) has SIGNOFF PASS (28 checks; setup
  +87.6 ps at SS, hold +5.1 ps at FF). It was rebuilt from synthesis at commit `4931010` with
  `make lane-views NUM_CORES=8` and gave the same figures as its signed build of `96b3302`
  (`runs/cwe_lane_route.rst`, `runs/cwe_top_closure.rst`). The top uses its views. Its hand-off
  views and reports are built from that database (`runs/cwe_lane_reports.rst`).
- The top's last whole `signoff` run is on the closure build's ECO database (layout of commit
  `6612917`, `runs/cwe_top_closure.rst`): SIGNOFF FAIL, with structure, crossings, equiv,
  placement, gatesim (24 runs), rtl, power (503.6 mW), grid, macros, corners, constrained, sdc,
  exceptions and levels passing, and lvs, routing and ir (1.82% VDD, 1.70% VSS) passing every
  item; open were setup (-113.8 ps at SS), hold in shift (-25.7 ps on nine ring inputs), slew
  (155 pins), port skew (66.0 ps on 3 registers), clock slew (61.6 ps at TT on 7 pins) and DRC (22
  width markers on the clock wires of M6 and M7).
- Each of those misses now has its cause read and a fix in the flow (`runs/cwe_top_closure.rst`):
  gates that served both the north strip and the spine join the strip (`3e64226`); no driver takes
  more than 100 um of wire, since a 190 um line reads 56% more slew extracted than on the
  resizer's estimate (`d905b00`); the flow's constraints time mode shift's hold on the data ports
  (`5be63fe`); the ECO brings early port registers to the mean, gives far lane clock pins a buffer
  and moves far leaf buffers to their registers, on the extracted parasitics (`263d204`); the clock
  rule on M6 and M7 is 1.5 times the width (`06057c9`).
- The bounded-wire build, from synthesis with all of these (`make top-eco NUM_CORES=14`), routed to
  zero violations in 58 minutes. Extracted before the ECO it reads setup -45.0 ps at SS (TNS
  -1,318.1 ps) and hold -61.4 / -31.4 ps at SS / FF, with 21 slew misses against 152 on the closure
  build. Its ECO's incremental route stopped with DRT-1231 in five runs, and with the 100 um wire
  bound the ECO put 281 wire buffers in one spot of the spine, where a route from the guides stalled
  at 2,384 violations. The ECO now repairs without the bound and routes every net from the guides
  (`2387f6e`): 392 changed cells, zero violations in 54 minutes, and in the eco variant's final
  report setup -38.8 ps at SS (TNS -666.3 ps) and hold +19.7 / +4.8 ps at SS / FF
  (`runs/cwe_top_closure.rst`). No whole sign-off has run on that database; sign-off's drc check
  alone passed on the routed database before the ECO (366 of 1,830 windows).

RTL freeze: the RTL is frozen at commit `3871b35`. From there on an RTL change needs a reason from
a report, a review or a failing test, given in its commit. Since then the lane's assertions
changed (commit `9f4946e`, for the top's gate-level runs), and the egress port's read pointer
copies count a registered copy of the read (commit `4931010`), because the routed top missed setup
by 108.5 ps at SS on them.

Targets and results
-------------------

Each figure names its run. The top's "tree" and "global route" figures are the flow's own, on
placement and global-route parasitics, and its "after the ECO" figures the final report's on the
extracted layout, from the closure build (synthesis to the tree at commit `4931010`, global and
detailed route at `29571b3`, ECO at `6612917`; `runs/cwe_top_closure.rst`), the last top with a whole
sign-off run; where the bounded-wire build (flow of commit `5be63fe` to its route) has a figure, the row
gives it too. The lane's figures come from its
`signoff` run on the build of commit `4931010`, which repeated those of `96b3302`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 5% OCV, 35/8 ps uncertainty | lane: setup +0.0876 ns at SS, hold +0.0051 ns at FF (`signoff`, SIGNOFF PASS); top, tree: setup +7.0 ps at SS (1 endpoint under the 20 ps margin), hold +10 ps margin; top, global route after its repair: setup -52.2 ps on 1 endpoint (`u_egress.u_port.read_pointer[5][1]` SI), every other endpoint +20 ps or more, hold +10 ps margin; top, after the ECO: setup -113.8 ps at SS (ingress `position[5]`), hold +0.6 ps at SS and +7.9 ps at FF; bounded-wire build, global route +20.2 ps, routed and extracted before its ECO -45.0 ps at SS, hold -61.4 ps at SS and -31.4 ps at FF, after its ECO (final report, `2387f6e`) -38.8 ps at SS, hold +19.7 ps at SS and +4.8 ps at FF; top, last signed-off layout (`58a1a96`): setup -446.6 ps, hold -310.6 ps | `runs/cwe_lane_route.rst`, `runs/cwe_top_closure.rst`, `runs/cwe_top_signoff.rst` |
| clock insertion, port skew | 600 ps at SS, allowed to rise by 50; port registers within 5% of the period of the mean | top, tree: mean 615.3 ps at SS and 399.0 ps at FF, port registers within 33.0 ps (SS) and 25.1 ps (FF); global route: mean 712.0 / 466.2 ps, port registers within 23.1 / 29.3 ps, none over 58.8; the mean at global route is 62 ps over the allowed 650; bounded-wire build: tree 591.4 / 375.9 ps within 23.8 / 22.0 ps, global route 645.5 / 416.8 ps within 17.5 / 15.1 ps, routed (ECO's reading at SS) 550.9 ps within 28.1 ps; last signed-off layout: up to 243 ps | `runs/cwe_top_closure.rst` |
| hold repair | (cell count) | top: 816 hold cells after the tree, 159 more at global route and 25 in the ECO, against 1,187 and 323 in the rebuild with the chain tails | `runs/cwe_top_closure.rst` |
| I/O budgets | 470 ps ingress and egress, 5 ns ring | reset-gated handshakes timed over two cycles (design review D4); at global route the ingress and egress paths meet with 20 ps in hand; after the ECO, extracted, ingress paths miss by up to 113.8 ps at SS | `runs/cwe_top_closure.rst` |
| throughput | at most 4,700 cycles per block | 4,671 (worst of workload 4,671, random 4,636, dictionary 4,378) | top testbench, `runs/throughput.rst` |
| hash to compare | at most 6 cycles | 5 for every position | `make check-latency` |
| SLVT share | at most 28% per level | lane 8.4% (build of `96b3302`); top 10.6% placed | `make check-slvt`, top placement report |
| lane outline | about 1:1.2, 52% start | 139.212 x 116.370 um (1.2 wide to 1 high), 52.16% start | `make check-lane-floorplan` |
| top outline | about 2:1, channels at most 12 um | 604.848 x 294.740 um (2.05:1), channels 11.988 um | `make check-top-floorplan` |
| memory | no `fakeram_256x64` | none at either level | `make check-memory` |
| cells | about 224,000 and 80 macros | 318,429 synthesized (8 x 37,141 + 21,301, `signoff --only size` on the closure build) and 80 macros, a corrected estimate with its reason in the specification (Levels, Size) | `runs/sizing.rst` |
| scan | full scan, every chain flushed | lane 2 chains of 2,504 and 2,505 flops; top 16 chains with their tails, flushed on the rebuild's placement | `make check-scan` |
| IR drop | 1.0% lane, 2.0% top | lane 0.91% VDD, 0.80% VSS (`signoff`, build of `96b3302`); top 1.82% VDD, 1.70% VSS (`signoff` ir check on the closure build's ECO database, 390 bump points a rail) | `runs/cwe_top_closure.rst`, `runs/cwe_top_ir.rst` |
| power | activity of the workload | lane 61.3 mW (build of `96b3302`), top 503.6 mW with its lanes, at TT (closure build's ECO database) | `signoff` |
| RTL comparison | every register paired and equal | top: `rtl` and `equiv` pass on the closure build's ECO database (7 of 7 and 6 of 6 items, sign-off run in progress at this commit) | `runs/cwe_top_closure.rst` |
| mutants, coverage | 26/30 and 14/20 caught, 90% lines and branches | lane 28/30, 16/20, 99.7%/99.7%; top 29/30, 18/20, 99.8%/99.5% | `runs/mutants.rst`, `signoff --only coverage,mutants` |

What is closed and what is open
-------------------------------

Closed: the specification and interface (`doc/`), the design review with the review of the new
clocking plan (cases C1 to C13), the reference model, the RTL of both levels (frozen), both
self-checking testbenches with their runs (the top's `framing` run checks blocks whose framing
disagrees with `ingress_first`), coverage and mutants in CI, the constraints of both modes, the
lane from RTL to GDS on the frozen outline with SIGNOFF PASS, the supply bump list generated from the bump pattern
(`signoff/bumps.py`, `make check-bumps`), the hand-off views and reports by make (run on the lane),
and the project's own checks, each seen failing on a bad input (`make check-faults`).

Open, each with its row in `signoff/pending` where it has a figure:

- the top's sign-off: setup -38.8 ps at SS on the bounded-wire build's routed ECO database (its
  final report), and a whole `signoff` run on that database; until then the pending rows hold the
  closure build's sign-off figures beside the new ones;
- flat timing across the hierarchy: on the closure build it reads setup -113.8 ps at SS, shift
  hold -27.6 ps at SS, and func hold -10.3 ps at FF inside lanes 1, 5 and 7, whose clock pins hung
  95 um from the trunk buffers with 261 to 292 ps of slew at FF; in the bounded-wire build every
  lane hangs on its tap, and the ECO gives a far lane clock pin its own buffer;
- the lane's hold slack of 5.1 ps at FF, within the 4 to 6 ps by which flat timing reads a
  block's hold worse; the flat check judges it;
- the hand-off views and reports of the top, and release 1.0, which wait for the signed top;
- `make signoff` from a clean checkout in one go has not run; its stages and checks ran one by one.

Known weaknesses: `u_egress.g_lane[1].u_lane.hold_clk` gates 134 registers that placement
spreads over the spine, so its branch runs late and most hold repair is there; nine mutant
survivors have no test that can reach them (`runs/mutants.rst`); the handed-off mode SDCs source
`/opt/signoff/sdc.tcl` for the mean clock arrival.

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
| `make top-eco` | scripted timing repair on the routed top, rerouted and written as the `eco` variant with its final report and GDS; this is the top's signed database, which sign-off, the checks and the hand-off read |
| `make handoff`, `make reports` | the hand-off views of both levels (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the top's pin order file) in `build/handoff`, and timing and IR reports in `build/reports` |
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
