cwe_top, layout with the mended egress
======================================

The egress mend of commit ``ade11aa`` (``egress_blocks.rst``) changed the top's RTL, so the top
was laid out again from synthesis with the flow of the crossing nets (``cwe_top_crossings.rst``).
The build folder was empty at the start, so the lane was rebuilt too, and every stage ran.

Lane
----

``make lane-final lane-views NUM_CORES=8`` (45 minutes), then ``make signoff-lane NUM_CORES=3``::

  SIGNOFF PASS cwe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=5003.8 ... power_mw=61.337 period_ns=1.176 setup_slack_ns=0.08757
           hold_slack_ns=0.005067 timed_endpoints=22168

The lane's RTL is unchanged, and the build repeats the signed one.

Top to the routed database
--------------------------

``make top-eco NUM_CORES=12`` at ``ade11aa``. The stages before the ECO, against the build of
``ea34b4a`` with the old egress:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - build of ``ea34b4a``
   * - crossing nets at placement
     - 608
     - 635
   * - placement: top cells, area (um2)
     - 25,369, 4,779
     - 24,909, 4,700
   * - placement: setup WNS, TNS at SS (ps)
     - -117.4, -8,526
     - -54.3, -631.5
   * - tree: port registers off the mean at SS, FF (ps)
     - 24.9, 10.8 (mean 597.7 at SS)
     - 24.2, 21.9 (mean 591.6)
   * - tree: setup after repair (ps), hold cells
     - +22.0, 917
     - (not read), 1,123
   * - global route: overflow, usage
     - 0, 15.11%
     - 0, 15.31%
   * - global route: port registers off the mean at SS (ps)
     - 19.8 (mean 646.9)
     - 21.7 (mean 641.3)
   * - global route: setup after repair (ps), hold cells
     - +20.1, 179
     - +20.1, 169
   * - detailed route: violations, wire (um), time
     - 0, 629,514, 65 minutes
     - 0, 638,759, 56 minutes
   * - final report: setup WNS, TNS at SS (ps)
     - -46.3, -502.3
     - -44.8, -1,030.7
   * - final report: hold at SS, FF (ps)
     - -45.3, -18.5
     - -55.9, -26.6
   * - slew misses on the extraction
     - 5 pins on 2 nets (up to 325.7 ps)
     - 2 pins on 1 net

The placement's worst endpoints are the egress format stage's running CRC registers
(``u_egress.u_format.lane_crc[*]``, -117.4 ps), whose path from the second format stage through
the 8-way sector CRC select and the 128-bit shift did not change; the setup repair after the tree
closed it (+22.0 ps with a 20 ps margin). The new egress logic adds 13 length bits to each lane's
capture and holding registers (``hold_clk`` now gates 147 registers) and a 4-bit count and a
second turn to the arbiter.

The ECO's first start stopped at once in its slew reading::

  Error: eco.tcl, 102 eco: slew miss at u_ingress.u_check.beat_data[124]$_DFF_P_/D, which the database does not hold

The timing report prints a bus register's name without the escapes that the database keeps
(``beat_data\[124\]$_DFF_P_``). The ECO now looks the name up again with its brackets escaped.

ECO, first pass
---------------

``make top-eco NUM_CORES=12`` again, with the lookup mended. The incremental global route of the
repair now allows congestion (``flow/top/eco.tcl``); the setup repair ran through where the build
of ``ea34b4a`` twice stopped with GRT-0232, the router printed no GRT message at all, and the end
of the incremental route wrote no congestion report (no overflow left). Whether the repair met
congestion on the way is not logged. The pass read::

  eco: 2 nets drive the 5 slew misses and go to the upper layers
  eco: port registers at slow, mean 571.4 ps, worst 35.4 ps off, 152 more than 25 ps early, 152 buffers inserted
  [INFO RSZ-0038] Inserted 83 buffers in 51 nets.                  (repair_design)
  final |  0 | 98 | 16 | 1 | 8 | +0.0% | 60.709 | ...               (setup repair, 60 ps margin)
  [INFO RSZ-0032] Inserted 220 hold buffers.
  eco: 716 new, resized or moved cells, wires of 3308 nets destroyed (864 nets beside them)
  [INFO DRT-0199]   Number of violations = 11327.                   (first pass)
  [INFO DRT-0199]   Number of violations = 808.
  [ERROR DRT-1231] Pin g_lane\[1\].u_queue.next_tag\[6\]$_DFF_P_/D does not have access point
  [WARNING FLW-0004] eco: DRT-1231 on 1 pins, the wires of 340 nets on cells within 5 um of them destroyed, routing again
  [INFO DRT-0199]   Number of violations = 12276.                   (first pass of the second route)
  ... 1223, 892, 434, 426, 424, 423, and 423 for the remaining 58 passes
  eco: detailed route left 423 violations

Its final report (extracted at each corner)::

  final slow setup_wns_ps 8.2
  final slow hold_wns_ps 18.0
  final fast setup_wns_ps 209.3
  final fast hold_wns_ps 1.0

Timing closed, but the route did not. The 423 markers lie on 262 nets, mostly in the spine
between x = 300 and 450 um (106 in the 25 um square at (400, 125) um alone) and 41 in the north
strip near (425, 275) um; 76 touch a supply rail and 32 the clock net of lane 0's egress holding
register. By type: 151 end-of-line keep-outs, 77 shorts (58 on M2), 69 metal spacings, 31
rechecks, 31 end-of-line, 36 of the M6/M7 rectangle-only rule with 12 enclosures, and 18 cut
spacings. The pass put 152 delay buffers on port registers (15 on the build of ``ea34b4a``),
since the routed tree's port registers came out earlier against the mean than the global route
estimated, and together with 220 hold buffers these went into the spine's densest rows.

A reroute stage (``make top-eco-reroute``, ``flow/top/eco_reroute.tcl``) takes the first pass's
database, destroys the wires of the markers' nets and of every net on a cell within 2 um of a
marker (10,600 nets here), and routes again in a variant of its own (``eco_route``).

The reroute, at five threads while the sign-off run used ten, ended its first pass after 38
minutes with 16,453 violations, more than the ECO's own route had after its first pass, and was
stopped there to leave the machine to the sign-off run. It gives no database.

Sign-off run
------------

``signoff run signoff/cwe_top.toml -j 10 --record`` on the ``eco`` database, started at
``3a0e519``. By 21:50 it had passed lock, size, structure, bench, design, crossings, coverage,
equiv, gatesim, rtl, mutants, lvs, drc (2,722 s), placement, power, grid, ir, macros and routing
(5,050 s); its drc and routing checks do not see the router's 423 markers. The timing reports it
had written by then, read here before its verdict::

  func SS setup +8.2 ps, hold +19.1 ps        func FF setup +210.3 ps, hold +1.0 ps
  func TT setup +154.0 ps, hold +7.7 ps        shift SS/FF hold +18.8 / +1.0 ps
  max slew, every corner and mode: worst _27167_/C, 272.9 ps at SS against 320 (MET)

Its verdict and the clocks, electrical and slack checks were not out when this record was
written.

The verdict::

  FAIL  electrical   13 of 14 items passed, 7879 s
        fail pending/*: nothing fails under the pending row cwe_top:electrical:*: remove the row
  SIGNOFF FAIL cwe_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, slack (42 items), clocks (13) and corners (11) among them. The slew row
of ``signoff/pending`` is removed, since the layout has no slew miss left; no run has been made
since.

Flat timing and hand-off
------------------------

``make check-flat-timing`` (``scripts/flat_timing.sh func shift`` on the ``eco`` database and
the lane's rebuilt database), run at ``d2eb29d`` once ``make top-signed-netlist`` had written the
netlist and parasitics that the ``eco`` folder lacked, exit 0::

  flat_timing: reference core_clk u_egress.g_lane[0].u_lane.hold_data[96]$_DFF_P_/CLK
  flat_timing: mean core_clk slow 571.598
  flat_timing: ok func setup slow worst slack 8.2 ps
  flat_timing: ok func hold slow worst slack 19.1 ps
  flat_timing: ok func hold fast worst slack 0.3 ps
  flat_timing: ok shift setup slow worst slack 4334.6 ps
  flat_timing: ok shift hold slow worst slack 18.8 ps
  flat_timing: ok shift hold fast worst slack 8.5 ps

Flat, hold at FF reads 0.7 ps worse than the top's own timing on the lane views (1.0 ps), and
the margin left is 0.3 ps. The hand-off views and reports of both levels were built from these
databases (``runs/cwe_top_reports.rst``, ``runs/cwe_lane_reports.rst``).

Release sign-off run
--------------------

With the pending list empty, ``signoff run signoff/cwe_top.toml --release -j 14`` ran whole on the
same ``eco`` database at commit ``53702a2`` (a run with ``--record`` had been started first and
was stopped after 55 minutes, since a release run judges the same checks and may not write the
record; its figures equal the record that the earlier run wrote, which its ``record`` check
confirms). It took 7,566 s and ended::

  PASS  routing      6 of 6 items passed, 4990 s
  PASS  electrical   13 of 13 items passed, 7407 s
  PASS  slack        42 of 42 items passed, 7408 s
  PASS  clocks       13 of 13 items passed, 7566 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cwe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The items that bear on this layout's history::

  routing  rules    0 violations             shorts  0 shorts         opens  0 of 30500 signal nets open
  clocks   port_skew/func/SS/core_clk  0.0243 ns (at most 0.0588), mean 0.5718; 0 of 359 port registers over
  clocks   port_skew/func/TT/core_clk  0.0193 ns, mean 0.4401      port_skew/func/FF/core_clk  0.0180 ns, mean 0.3656
  clocks   slew/func/TT  43.4 ps (at most 60)                       port_skew/shift/SS/scan_clk 0.0664 ns (at most 0.5)
  electrical slew/func/SS  0 pins over; worst _27167_/C 0.2729 ns (at most 0.32)
  electrical capacitance/func/SS  0 pins over; worst _30700_/Y 16.19 fF (at most 23.04)
  ir       drop/VDD 1.8229 % (at most 2) inside g_lane[7]      drop/VSS 1.7013 % inside g_lane[4]
  power    total 504.2 mW on the run test=workload, mode func, corner TT

The routing check runs the router's checker afresh on the written database and found no marker (its ``violations.txt`` is empty), so the 423 markers of the ECO's own detailed
route are not in the written layout, and drc and lvs agree with that.

The project's own checks (``make checks NUM_CORES=4``) on the same databases first failed the top
floorplan check on the six buffers that the clock trunk fixes in the channels
(``clock_tap_north_west``, ``clock_tap_north_west_1``, ``clock_tap_gates_north_west`` and the east
ones), which the specification's clock plan puts there and which no placed database, on which the
check had run so far, holds. The check now counts the trunk's channel buffers apart and fails on
any other cell in a channel, and a new fault copy with one register moved into a channel fails as
intended (``make check-top-floorplan-bad``, commit ``8a9c273``). At that commit every check of
``make checks`` passes::

  check-lane-floorplan   pass  check_floorplan: all passed
  check-top-floorplan    pass  check_top_floorplan: all passed
  check-scan             pass  scan_shift: ok, 16 chains, 8744 shift cycles
  check-fourstate        pass  fourstate: ok cwe_lane, 413 cycles checked
  check-latency          pass  latency: ok dictionary
  check-slvt             pass  check_slvt: ok                 (top 9.3% SLVT, lane 8.4%)
  check-flat-timing      pass  flat_timing: ok shift hold fast worst slack 8.5 ps
  check-memory           pass  check_memory: ok .../cwe_top/eco/6_final.odb
  check-bumps            pass  bumps: ... matches a die of 604.848 x 294.740 um (390 VDD, 390 VSS)

Not run: ``make signoff`` in one go from a clean checkout. Its stages and checks ran one by one on
these databases, built from the committed files of ``3a0e519`` (the flow has since gained only the
reroute and netlist targets and the pinned thread counts, at which both databases were built).

A whole ``make signoff`` from a clean checkout
----------------------------------------------

``make signoff NUM_CORES=11`` was started at 01:18 on a fresh clone of ``5bb7b3d`` with an empty
build folder. Its lane build ended at about 02:05 with a final DEF, SPEF and netlist that equal
those of the signed lane line for line (only the source paths in the netlist's attributes differ),
and a global route guide that equals it byte for byte. The lane's sign-off then started beside the
top's synthesis, as the target intends, and ended at about 02:35 with::

  SIGNOFF PASS cwe_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(lock has nothing to compare in a clone outside the project's home, and levels nothing to judge
at a level run alone). By 02:40 the top had reached global routing, and its route guide equals
that of the signed top byte for byte. The run's detailed route, ECO and top sign-off had not ended
when this record was written; how far it got is not recorded here.
