cwe_top, closure build on the retimed egress port
==================================================

The rebuild with the chain tails (``cwe_top_trunk.rst``) routed to zero violations at commit
``33736f3``. This record covers what its extraction showed, the faults found on it, the changes
made for the next build, and that build.

The routed rebuild, extracted
-----------------------------

The flow's final report wrote ``6_final.odb``, its netlist and SPEF, and then stopped in the drop
analysis::

  [ERROR PSM-0069] Check connectivity failed on VDD.

Two trunk buffers in the channels, ``clock_tap_north_west_1`` and ``clock_tap_north_east_1``
(``BUFx16f``), stood mirrored (``MX``) in ``R0`` rows from the tree step on, so that their VDD pin
lay on the rows' VSS rail. ``clock_trunk.tcl`` set the orientation after the location, and on a
placed cell ``dbInst::setOrient`` moves the cell by one row height: a test on the same database
set ``R0`` at y 219.51 um, then ``MX``, and the cell's box started at 219.24 um. The script now
sets the orientation first and stops if a buffer does not sit on a row of its own orientation;
the ECO turns back any cell that stands against its row (commit ``69f8644``).

The ECO stage read the base SPEF for each corner and the flow's constraints, and timed the routed
design before any repair (``6_eco.log``, ``eco before``):

.. list-table::
   :header-rows: 1

   * - routed, extracted, before repair
     - SS
     - FF
   * - setup WNS, TNS (ps)
     - -108.5, -1,567.9
     - +125.6, 0
   * - hold WNS (ps)
     - -48.1
     - -20.9
   * - failing endpoints
     - 75 setup, 8 hold
     -
   * - slew violations
     - 384
     -

The worst setup path ran from ``egress_ready`` to ``u_egress.u_port.read_pointer[3][1]``: +64.6 ps
on the placement estimate, -44.8 ps at global route and -107.8 ps routed. Three of its wires, from
the pin's buffer along the north strip to the eight read pointer copies, took 70 to 80 ps each.
The slice copies of the read pointer had been made so that no single register drives all 153
port bits, and the placer put each copy beside its slice, so that the late pin had to reach eight
places along 300 um.

The repair of slew and capacitance inserted 267 buffers on 238 nets. Setup repair then stopped::

  [ERROR GRT-0013] Net net11155 is not present in FastRouteCore structures.

The resizer had removed a buffer, which merges two nets, and the incremental global route knew
only one of them. The ECO now sets ``SKIP_BUFFER_REMOVAL`` before its setup repair. The machine's
build folder was lost at the session's end before the second ECO finished, so no routed figures
after repair exist for this build.

Changes for the closure build
-----------------------------

- Egress port (RTL, ``rtl/top/cwe_egress_port.sv``): the slice copies of the read pointer count a
  registered copy of the read, ``read_late``, and each slice selects with its copy plus
  ``read_late``, which equals the pointer counted on the read itself. ``egress_ready`` then reaches
  one flop beside its pin, the beat count, the port valid flop and the port registers' clock gate.
  The top testbench passes on it (4,671 cycles a block, as before), and with the sum left out
  (each slice selecting with its copy alone) 6 of its runs fail, for instance ``ring``: ``egress_last
  is 0 on beat 162 of 163``. Coverage and mutants pass with the same three survivors.
- Margins (``flow/top/config.mk``): setup repair keeps 20 ps in hand and the slew and capacitance
  repair 20%, as the lane's flow does, since the routed design read setup 64 ps worse than its
  global route and broke the slew limit on 384 pins that the global route had met.
- Orientation of the trunk buffers and buffer removal in the ECO, as above.

The lane was rebuilt from synthesis on the same commit's files with ``make lane-views NUM_CORES=8``
(51 minutes; detailed routing 21 minutes, 0 violations) and gave the figures of its signed build
(setup +88 ps at SS, hold +31 ps at SS, ``final_figures_func.txt``).

Closure build
-------------

The top ran from synthesis with ``make top-grt NUM_CORES=10``.
Synthesis gave 21,309 cells (21,351 before), with ``read_late`` and the eight pointer copies kept.
After the tree (``4_1_cts.log``) the taps and ports came out as follows, with 816 HB cells of hold
repair (1,187 in the rebuild with the chain tails)::

  tap_balance: after the tree, target 574.0 ps at SS
  port_balance: after the tree, slow corner, mean 615.3 ps, port registers at most 33.0 ps off, 0 over 58.8 ps
  port_balance: after the tree, fast corner, mean 399.0 ps, port registers at most 25.1 ps off, 0 over 58.8 ps
      final |       0 |      61 |        3 |      0 |     0 |    +0.0% |    6.978 |    -1136.1 |        0.0 |      1 | egress_valid

Setup repair after the tree ended at +7.0 ps at SS, short of its 20 ps margin on one endpoint.

The first global route step stopped after its slew repair (768 buffers on 454 nets, at the 20%
margin), in the tap balance::

  DEBUG Empty command name ""
      while executing
  "$tap getName"
      (procedure "tap_arrivals" line 14)

The branch balance after the tree had moved the four lanes of columns 1 and 3 above their tap
(``clock_balance: round 1, g_lane\[1\].u_lane/core_clk +27.0 ps, now above clock_lanes_column_1``),
so that their clock pins hang on ``clock_trunk_west`` and ``clock_trunk_east``, and the walk from a
lane's pin up to its tap reached the root without finding one. A lane above its tap now takes no
part in the tap balance, since no tap delay can move it (``tap_balance.tcl``). The tree step does
not reach this code with a lane above its tap, so its database stands, and the global route step
ran again from it at 14 threads.

Global route
~~~~~~~~~~~~

The step (``5_1_grt.log``, 14 threads, 14 minutes) routed without overflow::

  Total          7612658       1082942           14.23%             0 /  0 /  0

Slew and capacitance repair at the 20% margin found 459 slew violations and inserted 768 buffers on
454 nets. The taps came out from 631.3 to 718.8 ps at SS, the column 1 taps latest, and every tap
was brought to 711.1 ps with one to four stages; the ring tree got four buffers (631.7 to
726.4 ps). The lanes of columns 1 and 3, above their tap on the trunk, took no part.
The port registers then sat within 23.1 ps (SS) and 29.3 ps (FF) of the mean, 712.0 and
466.2 ps::

  port_balance: at global route, slow corner, mean 712.0 ps, port registers at most 23.1 ps off, 0 over 58.8 ps
  port_balance: at global route, fast corner, mean 466.2 ps, port registers at most 29.3 ps off, 0 over 58.8 ps

Setup repair started from 231 endpoints under the 20 ps margin, the worst ``u_egress.u_port.count[1]``
at -159.0 ps against the margin, and ended with one endpoint under it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -159.009 |    -2408.2 |    -5558.0 |    231 | u_egress.u_port.count\[1\]$_SDFF_PN0_/D
    final |       1 |     163 |       35 |      0 |     5 |    +0.0% |  -72.213 |    -1320.5 |      -72.2 |      1 | u_egress.u_port.read_pointer\[5\]\[1\]$_SDFF_PN0_/SI

So every setup endpoint but one had at least 20 ps of slack at SS on the global route's
parasitics, and the one left, the scan input of a read pointer copy, missed by 52.2 ps. Mode func
of sign-off times SI pins against ``core_clk`` (``cwe_top_scan_paths.rst``), so this is a real
miss for sign-off, left for the ECO on the routed database. Hold repair inserted 159 HB cells
(975 in all with the tree's 816, against 1,505 in the rebuild with the chain tails) and met the
10 ps margin.

.. list-table::
   :header-rows: 1

   * - global route, after its repair
     - rebuild with the chain tails
     - closure build
   * - overflow, usage
     - 0, 14.28%
     - 0, 14.23%
   * - mean insertion at SS / FF
     - 675.7 / 435.5 ps
     - 712.0 / 466.2 ps
   * - port registers from the mean, SS / FF
     - 22.7 / 56.2 ps
     - 23.1 / 29.3 ps
   * - setup WNS at SS, endpoints under 0
     - -44.8 ps, 7 (behind ``egress_ready``)
     - -52.2 ps, 1 (a scan input); every other endpoint +20 ps or more
   * - hold cells (tree, then global route)
     - 1,187, then 323
     - 816, then 159
   * - slew and capacitance repair
     - no margin
     - 768 buffers on 454 nets at 20%


Detailed route
~~~~~~~~~~~~~~

``make top-route NUM_CORES=14`` routed it to zero violations in 58 minutes, against 3 h 16 min
for the rebuild with the chain tails at the same thread count::

  [INFO DRT-0199]   Number of violations = 13984.
  [INFO DRT-0199]   Number of violations = 1996.
  [INFO DRT-0199]   Number of violations = 1320.
  [INFO DRT-0199]   Number of violations = 40.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 58:16.25[h:]min:sec. CPU time: user 40176.98 sys 1071.30 (1179%). Peak memory: 17772076KB.

Total wire length 615,865 um, 338,478 vias. The flow's final report (``6_report.log``) then passed
its supply connectivity (``All shapes on net VDD are connected``), with no cell turned against its
row, and timed the extracted design::

  final slow setup_wns_ps -108.7
  final slow setup_tns_ps -3617.8
  final slow hold_wns_ps -62.1
  final fast setup_wns_ps 140.4
  final fast hold_wns_ps -33.5

The worst setup endpoints moved to the ingress side: ``u_ingress.u_port.position[5]`` at -108.7 ps,
``position[7]`` at -89.6 ps and the CRC check's ``beat_crc_high`` bits at -76 to -82 ps, all of
which had 20 ps or more at global route. The worst hold endpoints are scan inputs and lane
handshake flops of the west lanes (``g_lane[1].u_queue.head_ref_flag`` SI at -62.1 ps,
``u_ingress.u_check.check_lane[4]`` at -54.6 ps). Routing moved these paths by 100 to 130 ps
against the global route's estimate; the cause is not yet read from the paths.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco NUM_CORES=14``. The first run stopped in the slew repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_egress.g_lane\[2\].u_lane.hold_data\[84\]$_DFF_P_/QN' and net '_01593_' at grid (432345, 158175): found route to 1 pins, expected 2

The net has three pins in one column of global route cells, and its eight guides join them. A
second run that routed the design globally again before the repair stopped at the same net, so
the guides were not stale. The ECO now leaves such a net out of the repair (``set_dont_touch``),
names it, and runs the repair again, at most ten times. The third run left out that one net::

  eco before slow: setup_wns -108.7, setup_tns -3617.8, hold_wns -62.1, hold_tns -1061.3 ps
  eco before fast: setup_wns 139.2, setup_tns 0.0, hold_wns -33.5, hold_tns -698.5 ps
  eco before: 111 setup and 58 hold endpoints failing, 152 slew and 0 capacitance violations, parasitics extracted
  [INFO RSZ-0038] Inserted 40 buffers in 115 nets.
  eco: 1 nets left out of the repair for RSZ-0074: _01593_
      final |       0 |      99 |        7 |      0 |     3 |    +0.0% |   20.103 |    -1129.3 |        0.0 |      0 | u_egress.u_format.stage1_data\[25\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 25 hold buffers.
  eco repaired slow: setup_wns 20.1, setup_tns 0.0, hold_wns 10.0, hold_tns 0.0 ps
  eco repaired fast: setup_wns 167.1, setup_tns 0.0, hold_wns 10.0, hold_tns 0.0 ps
  eco repaired: 0 setup and 0 hold endpoints failing, 5 slew and 0 capacitance violations, parasitics extracted, with global route estimates on the changed nets
  eco: 618 new, resized or moved cells, wires of 3208 nets destroyed (1010 nets beside them)

These figures count the changed nets on global route estimates. The rerouted and extracted design
is timed again by the eco variant's final report below.

The ECO's detailed route took 48 minutes (20,381 markers after its first pass, 0 after the
eighth), with 615,999 um of wire and 348,045 vias. The eco variant's final report extracted the
repaired design again (``eco/6_report.log``)::

  final slow setup_wns_ps -113.8
  final slow setup_tns_ps -1960.1
  final slow hold_wns_ps 0.6
  final fast setup_wns_ps 149.6
  final fast hold_wns_ps 7.9

Hold is met at both corners. Setup is not: the same ingress endpoints are back, at -113.8 ps
(``u_ingress.u_port.position[5]``), -104.9 and -102.4 ps (``position[3]``, ``position[8]``) and
-67 to -76 ps (``u_ingress.u_check.beat_crc_high`` bits). The repair had judged the nets that it
changed on global route estimates and put them at +20 ps; extracted after routing they are 130 ps
slower. Global route, the ECO's estimates and the extraction thus disagree by 100 to 130 ps on
these paths alone, while the rest of the design holds its margin. These endpoints are reached
from the ingress pins within their 470 ps budget, along the north strip, where the port buses run
side by side; coupling between them, which the global route estimate leaves out, is the first
cause to check, followed by the layers that the router gave these nets.

.. list-table::
   :header-rows: 1

   * - closure build, flow's constraints
     - global route, after repair
     - routed, extracted
     - after the ECO, extracted
   * - setup WNS at SS (ps), endpoints failing
     - -52.2, 1
     - -108.7, 111
     - -113.8 (TNS -1,960.1)
   * - hold WNS at SS / FF (ps)
     - +10 / +10 margin
     - -62.1 / -33.5 (58 endpoints)
     - +0.6 / +7.9
   * - slew violations
     - 0 after repair
     - 152
     - 5 on the ECO's estimates
   * - route markers
     - 0 overflow
     - 0
     - 0

The routed picture (``cwe_top_route.png``) is drawn from the eco variant's GDS with the signal
metal only (M2 to M6).

Sign-off on the ECO's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cwe_top.toml -j 10`` with every check but drc, and drc alone at ``-j 4``
beside it, started on the eco variant's database. The first checks to end::

  PASS  structure    7 of 7 items passed, 42 s
  PASS  crossings    7 of 7 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 111 s
  PASS  placement    4 of 4 items passed, 122 s
  PASS  gatesim      24 of 24 items passed, 134 s
  PASS  rtl          7 of 7 items passed, 394 s
  FAIL  lvs          7 of 8 items passed, 540 s
          fail pending/shorts: nothing fails under the pending row cwe_top:lvs:shorts: remove the row

The LVS comparison is clean (the kit has no LVS deck, and the check traces the GDS's metal to the
cells' pins), so the row for the 46 shorts of the old layout is removed. The RTL comparison pairs
and proves every register. The timing, clock, electrical, power, drop and DRC checks had not ended
when this section was written.

Cause of the ingress misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final report's worst-path picture of the eco variant shows the path to ``position[5]``
leaving the north strip above lane 0, running down the channel to the spine and back up. Read from
the ECO's database, ``u_ingress.u_port.ready_delayed`` and ``pin_valid`` (north strip, y 281 um)
drive an OR gate, ``_29068_``, and a NOR gate, ``_29079_``, that stood in the spine at y 157 um;
the OR feeds six spine gates and, through two ``BUFx12f`` wire buffers back up the channel, three
gates of the position counter in the north strip. ``regions.tcl`` joined a gate to the north strip
only when it fed nothing but north cells, so every gate that serves both sides stayed in the spine,
and the north path through it crossed the upper row of lanes twice, about 250 um of wire that the
global route and the ECO's estimates undercounted.

``regions.tcl`` now also joins a gate that only north cells feed when one of its loads is a north
cell. A trial placement from the closure build's synthesis, in a scratch work folder at 4 threads
(``make top-place TOP_WORK=build/top_trial NUM_CORES=4``), joined 58 such gates::

  North strip: 1609 gates between north cells join them
  North strip: 58 gates fed by north cells that also feed one join them
  Fence north_strip: 3094 cells in (1.08, 278.64, 603.72, 293.49)

Both gates then sit beside their registers (``_29068_`` at (124.7, 282.4) um), and the placement
report (ideal clocks, placement estimate) compares so:

.. list-table::
   :header-rows: 1

   * - placement report
     - closure build
     - trial with the joined gates
   * - setup WNS, TNS at SS (ps)
     - -263.1, -2,565.5
     - -198.5, -603.5
   * - worst ``beat_crc_high`` arrival (ps)
     - 1,128.7
     - 1,103.9
   * - north strip utilization
     - 8.7%
     - 8.7%

The worst endpoint at placement in both is the ``egress_valid`` output, which the port budgets
measure only after the tree.

The trial was continued with ``make top-grt TOP_WORK=build/top_trial NUM_CORES=8`` (tree and global
route at 8 threads, with the clock rule still at twice the width on M6 and M7)::

  port_balance: after the tree, slow corner, mean 591.3 ps, port registers at most 23.9 ps off, 0 over 58.8 ps
      final |       0 |     105 |       10 |      0 |     1 |    +0.0% |   19.982 |    -1104.5 |        0.0 |      1 | egress_valid
  Total          7612663       1081268           14.20%             0 /  0 /  0
  port_balance: at global route, slow corner, mean 642.1 ps, port registers at most 20.8 ps off, 0 over 58.8 ps
  port_balance: at global route, fast corner, mean 414.2 ps, port registers at most 17.0 ps off, 0 over 58.8 ps
      final |       0 |      89 |      16 |      1 |     1 |    +0.0% |   20.712 |    -1155.5 |        0.0 |      0 | u_egress.u_format.stage1_data\[46\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - global route, after its repair
     - closure build
     - trial with the joined gates
   * - overflow, usage
     - 0, 14.23%
     - 0, 14.20%
   * - mean insertion at SS / FF
     - 712.0 / 466.2 ps
     - 642.1 / 414.2 ps
   * - port registers from the mean, SS / FF
     - 23.1 / 29.3 ps
     - 20.8 / 17.0 ps
   * - setup at SS
     - -52.2 ps on one scan input
     - every endpoint +20 ps or more
   * - hold cells (tree, then global route)
     - 816, then 159
     - 1,137, then 152

With the joined gates every setup endpoint keeps the 20 ps margin at global route, and the mean
insertion, 642.1 ps at SS, is within the specification's 600 ps allowed to rise by 50. The tree's
hold cells rose by 321. Its clock rule is the old one.

The trial's global route database was then routed through the flow's own steps
(``do-5_2_route do-5_3_fillcell`` and the final report, 12 threads, scratch work folder): 0
violations in 54 minutes, supplies connected, and extracted::

  final slow setup_wns_ps -48.0
  final slow setup_tns_ps -824.4
  final slow hold_wns_ps -57.9
  final fast hold_wns_ps -28.1

against -108.7, -3,617.8, -62.1 and -33.5 ps for the closure build before its ECO. ``position[5]``
is no longer among the worst; the worst left are the CRC check's ``beat_crc_high`` bits (-48.0 ps),
fed from the ingress port into the spine. No ECO has run on the trial.

Sign-off's timing on the ECO's database, mode func at SS (``build/signoff/top_layout/timing/func/SS``,
read while the run went on)::

  -0.1138   slack (VIOLATED)      setup, u_ingress.u_port.position[5]
   0.0006   slack (MET)           hold
  wire11722/A    0.320000    0.526486   -0.206486 (VIOLATED)

Setup and hold equal the flow's final report of the eco variant. 155 pins break the 320 ps slew
limit at SS (90 at TT), up to 526 ps, and 128 of them are inputs of the resizer's wire buffers
(``wire*``), that is, the far ends of long nets that the repair had already split, such as the pair
``wire16434`` (spine) and ``wire16433`` (north strip) on the path above. The ECO's repair saw 5 on
its estimates. Nets that run between the spine and the north strip through the 12 um channels are
thus slower and weaker after routing than every estimate before it; the fence rule above removes
the round trips of the gates that serve both sides, and the spacing of the wire buffers on the
remaining long nets is the next thing to read.

Later checks of the same run::

  PASS  power        5 of 5 items passed, 3372 s
  PASS  grid         7 of 7 items passed, 3625 s
  FAIL  ir           2 of 3 items passed, 3817 s
          fail pending/drop/*: nothing fails under the pending row cwe_top:ir:drop/*: remove the row
  PASS  macros       7 of 7 items passed, 3817 s

The static drop (``ir/VDD.log``, ``ir/VSS.log``, 390 bump points a rail) is 1.82% on VDD and 1.70%
on VSS, under the 2.0% at the top, on the grid of commit ``6fe20e4`` (``cwe_top_ir.rst``), whose
own estimate on a global route had read 1.71% and 1.77%. The pending row for the drop is removed.

The routing check passed every item but the stale pending row, and drc (366 of 1,830 windows, at
``-j 4`` beside the rest) found only width markers::

  FAIL  routing      6 of 7 items passed, 4080 s
          fail pending/*: nothing fails under the pending row cwe_top:routing:*: remove the row
  OPEN  drc          3 of 5 items passed, 4011 s
          fail rule/M6.W.3: 18 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (380.44, 143.12) in cwe_top, ...
          fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (402.45, 145.97) in cwe_top, ...

The markers lie on the clock trunk and tap wires, which the clock rule draws at twice the minimum
width on M6 and M7. ``clock_ndr.tcl`` now gives those layers one and a half times the width, which
the rule allows and which takes less room; this is not yet built. The routing row is removed and
the drc row names these markers.

The run ended (6,291 s for the timing checks)::

  PASS  corners      11 of 11 items passed, 6176 s
  OPEN  slack        38 of 42 items passed, 6176 s
          fail setup/func/SS: -0.11379 ns (at least 0), u_ingress.u_port.pin_valid$_DFF_P_/QN to u_ingress.u_port.position[5]$_SDFF_PN0_/D; 61 of 14010 endpoints miss, by 1.96 ns in all
          fail hold/shift/SS: -0.025687 ns (at least 0), ring_in_data[6] to u_ring_node.u_frame.in_data[6]$_DFF_P_/D; 9 of 14010 endpoints miss, by 0.2189 ns in all
          fail hold/shift/TT: -0.015508 ns ...; 9 of 14010 endpoints miss
          fail hold/shift/FF: -0.0068 ns ...; 9 of 14010 endpoints miss
  OPEN  electrical   7 of 13 items passed, 6176 s
          fail slew/func/SS: 155 pins over; worst wire11722/A 0.5265 ns (at most 0.32), wire11483/A 0.5097 ns (at most 0.32)
          fail slew/func/TT: 90 pins over; ...   fail slew/func/FF: 76 pins over; ... (the same in shift)
  PASS  constrained  19 of 19 items passed, 6291 s
  OPEN  clocks       10 of 13 items passed, 6291 s
          fail port_skew/func/SS/core_clk: 0.065973 ns (at most 0.0588), u_egress.g_lane[0].u_lane.hold_data[36]$_DFF_P_/CLK at 0.5499, mean 0.6158; 3 of 359 port registers over
          fail slew/func/TT: 61.588 ps (at most 60), u_egress.g_lane[3].u_lane.capture_length[10]$_DFF_P_/CLK; 7 of 6299 pins over
  PASS  sdc          22 of 22 items passed, 6291 s
  PASS  exceptions   3 of 3 items passed, 6291 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        1 of 2 items passed, 0 s
          error bench_max_cycles_per_block: this run measured no figure bench_max_cycles_per_block
  figures: ... cell_area_um2=5071.5 wire_length_um=6.16e+05 power_mw=503.63 period_ns=1.176 setup_slack_ns=-0.11379 hold_slack_ns=-0.025687 timed_endpoints=28390
  SIGNOFF FAIL cwe_top (not signed off): 15 passed; failed: routing, ir, lvs, goals; open: slack, clocks, electrical

``routing``, ``ir`` and ``lvs`` failed only on their stale pending rows, now removed, and ``goals``
only because ``--only`` left out the bench that measures its figure. Func hold is met; shift hold
misses by 25.7 ps at SS on nine ring inputs into ``u_ring_node.u_frame``, a miss that the flow's
constraints, which time the ring inputs in func only, did not show. The port skew and clock slew
misses are small and sit on the egress lane slices of lanes 0 and 3. Power at TT is 503.6 mW with
the lanes. The pending rows for slack, clocks and electrical now carry these figures.

Cause of the slew misses
~~~~~~~~~~~~~~~~~~~~~~~~

The first slew miss of the closure build's sign-off, ``wire11722/A`` (526.5 ps at SS), ends net
``net17332``: a ``BUFx2`` wire buffer, ``wire17333``, at (296.6, 282.0) um in the north strip drives
one ``BUFx4f`` input at (228.0, 159.4) um in the spine. The ECO's database routes it on M3 (122.4 um)
and M2 (68.8 um) alone; sign-off's SS extraction gives it 38.9 fF and 6.05 kOhm. The same net on
the flow's placement estimate, read in one OpenSTA session on the ECO's database with sign-off's
SS parasitics and then ``estimate_parasitics -placement`` (func constraints, SS libraries)::

                 Cap   Slew  Delay
  SPEF          39.9  200.1   42.0   wire17333/Y
                      491.4  161.7   wire11722/A
  estimate      34.1  144.7   77.4   wire17333/Y
                      314.7   94.2   wire11722/A

The estimate's per-layer figures are not the cause: over the 3,127 routed two-pin signal nets of
40 um or more, a least-squares fit of the extracted resistance and capacitance against the routed
length on each layer (DEF of the ECO's database, sign-off's ``SS.spef``) gives 29.9, 31.4, 18.1,
18.8, 11.7 and 12.2 Ohm/um on M2 to M7, against the platform's 46.2, 36.3, 20.3, 19.3, 11.9 and
12.5, and 0.16 to 0.20 fF/um against 0.15 to 0.19; the estimate of a net's resistance is 7% high
at the median and of its capacitance 3% low. The gap lies in the distributed line: the far end of a
190 um line reads 70% more wire delay and 56% more slew extracted than on the lumped estimate, and
the gap grows with the length. The resizer sizes its wire buffers on that estimate, and the ECO's
repair, which judged its changed nets on estimates, left 5 slew misses where routing then showed
155.

``repair_design`` now gives no driver more than 100 um of wire (``repair_design.tcl``,
``TOP_MAX_WIRE_LENGTH``), at placement, after global routing and in the ECO. On the extracted line
above, half the length reads about a quarter of the wire's share of the slew, which keeps the far
end near half the 320 ps limit; the ingress and egress paths across those nets also lose the
quadratic part of their wire delay (the ``beat_crc_high`` paths of the trial cross such a net).

Shift hold at the ring inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode shift times every data port at 0 ps of hold against scan_clk's mean arrival, and mode func
times the ring inputs against the ring tree's own mean. The ring tree in shift reaches
``u_ring_node.u_frame`` later than scan_clk's mean over all registers, so nine ring inputs missed
hold in shift (-25.7 ps at SS) while the flow, which times the ports in func only, repaired none of
it. The flow's constraints (``cwe_top.flow.sdc``) now add mode shift's hold side to the data ports,
``-min 0`` against scan_clk's mean arrival, and the same to the outputs, so the repairs after the
tree, at global route and in the ECO see those paths as mode shift does.

Flat timing of the closure build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing CHECK_TOP_RESULTS=build/top_closure/results/asap7/cwe_top/eco`` (both
netlists and their SPEF; the closure build's work folder was renamed ``top_closure``). Its first run
stopped in the func constraints (``mean_clock_arrival: name one of the corners ss ff``), since the
script named its corners ``ss`` and ``ff`` and the constraints name the flow's ``slow``; the script
now uses the flow's names, and its check on a bad input still fails as intended
(``make check-flat-timing-bad``: ``flat_timing: FAIL func setup slow worst slack -488.4 ps``)::

  flat_timing: FAIL func setup slow worst slack -113.8 ps
  flat_timing: ok func hold slow worst slack 11.0 ps
  flat_timing: FAIL func hold fast worst slack -10.3 ps
  flat_timing: ok shift hold fast worst slack 1.4 ps     (shift hold slow: -27.6 ps on the ring inputs)

Setup and shift hold equal sign-off's figures on the top. The fast hold miss lies inside the lanes,
at ``g_lane[1]``, ``g_lane[7]`` and ``g_lane[5]`` (``u_history.g_copy[0].g_macro[2]`` ``wd_in[46]``,
-10.3, -9.6 and -9.4 ps), where the lane's own sign-off reads +5.1 ps. The full path at FF shows the
cause: ``clock_trunk_west`` drives lane 1's clock pin 95.3 um away on a net of 74.7 fF with eight
other loads, and the edge arrives with 261 ps of slew at the launching branch (``delaybuf_0``) and
292 ps at the capturing one (``clkbuf_regs_0``), 78.4 and 97.1 ps after the trunk buffer, while the
lane's view was timed with a buffer driving its pin. Lanes 1 and 5 hang so on ``clock_trunk_west``
and lanes 3 and 7 on ``clock_trunk_east``; lanes 0, 2, 4 and 6 have a buffer 3 to 5 um from their
pins.

Clock repairs in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO (``eco.tcl``) now repairs three clock faults on the extracted parasitics before its timing
repair, in that order:

- each port register more than 25 ps ahead of the mean at SS gets whole buffer delays at its clock
  pin, as ``port_balance.tcl`` does after the tree and at global route;
- each lane clock pin more than 30 um from its driver gets a buffer beside it
  (``TOP_ECO_LANE_CLOCK_REACH``);
- each clock leaf buffer more than 45 um from one of its registers moves to their centroid
  (``TOP_ECO_LEAF_REACH``), which takes length from its output net into its input net.

Run alone on the closure build's ECO database with its SPEF and the flow's constraints at SS::

  eco: port registers at slow, mean 615.8 ps, worst 66.0 ps off, 6 more than 25 ps early, 9 buffers inserted
  eco: g_lane\[1\].u_lane/core_clk was 95.3 um from its driver clock_trunk_west, a buffer now drives it
  ...
  eco: 4 lane clock pins given a buffer of their own
  eco: leaf buffer clkbuf_4_0__f_u_egress.g_lane\[3\].u_lane.capture_clk moved 68.9 um to its 10 registers, farthest was 72.6 um
  eco: 3 leaf buffers moved to their registers

The mean and the worst port register (615.8 and 66.0 ps) equal sign-off's reading of that database,
and the moved leaf is the one whose registers broke the clock slew limit there.

Bounded-wire build
------------------

A build from synthesis with every change above: the joined north gates (``3e64226``), the clock rule
at 1.5 times the width on M6 and M7 (``06057c9``), at most 100 um of wire a driver (``d905b00``), mode
shift's hold in the flow's constraints with scan_clk referred to the core tree's mean register
(``5be63fe``), and the ECO's clock repairs and 40 ps setup margin (``263d204``, ``b94b650``,
``0a333bb``). ``make top-eco NUM_CORES=14`` in ``build/top_back``; the closure build's folder was
renamed ``build/top_closure``.

The first start stopped in the tree step: the flow's constraints then measured scan_clk's own mean
arrival with ``at_mean_arrival scan_clk``, after ``test_mode`` had been freed, and the reading had not
ended after 25 minutes (the same reading on the closure build's database, in a session of its own,
neither). The constraints now take the core tree's reference register for scan_clk, and read in
13 s. The edit restarted the flow from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - trial with the joined gates
     - bounded-wire build
   * - placement: top cells, area
     - 23,878, 4,368 um2
     - 25,180, 4,650 um2
   * - placement: resizer buffers
     - 3,876 in 1,405 nets
     - 5,178 in 1,898 nets (1,775 long wires)
   * - placement: setup WNS, TNS at SS (placement report)
     - -198.5, -603.5 ps
     - -203.0, -577.6 ps
   * - tree: mean at SS / FF, port registers within
     - 591.3 ps, 23.9 ps
     - 591.4 / 375.9 ps, 23.8 / 22.0 ps
   * - tree: hold cells
     - 1,137
     - 1,131
   * - global route: overflow, usage
     - 0, 14.20%
     - 0, 14.51%
   * - global route: repair_design
     - (not read)
     - 1,697 buffers in 1,072 nets (1,045 long wires), 9 min
   * - global route: mean at SS / FF, port registers within
     - 642.1 / 414.2 ps, 20.8 / 17.0 ps
     - 645.5 / 416.8 ps, 17.5 / 15.1 ps
   * - global route: setup at SS, hold cells
     - every endpoint +20 ps or more, 152
     - +20.2 ps, 78
   * - detailed route (12 and 14 threads)
     - 0 violations, 54 min
     - 0 violations, 58 min (15,172 after the first pass), 631,586 um
   * - extracted before the ECO: setup WNS, TNS at SS
     - -48.0, -824.4 ps
     - -45.0, -1,318.1 ps
   * - extracted before the ECO: hold at SS / FF
     - -57.9 / -28.1 ps
     - -61.4 / -31.4 ps

The worst routed setup endpoints are no longer one family: an egress lane slice's ``held`` register
(-45.0 ps), the egress port's ``count`` (-38.1), the format stage's ``stage1_data`` bits (-36.8) and
``beat_crc_high[14]`` (-34.3). The ECO read 21 slew misses on the extracted parasitics before its
repair, against 152 on the closure build.

ECO of the bounded-wire build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco NUM_CORES=14``. The first run stopped at once in its first ``insert_buffer``: a
floating-point exception in ``dpl::Opendp::pointOffMacro``, since no step of that session had built
the detailed placer's grid (the same code had run clean on the closure build's database in a
session without ``remove_fillers`` and the incremental global route). The ECO now legalizes once
before its clock repairs (``0a333bb``); that moved nothing (0.0 um). The second run::

  eco before slow: setup_wns -51.5, setup_tns -1367.4, hold_wns -61.4, hold_tns -408.8 ps
  eco before fast: setup_wns 192.0, setup_tns 0.0, hold_wns -31.4, hold_tns -196.4 ps
  eco before: 83 setup and 15 hold endpoints failing, 21 slew and 0 capacitance violations, parasitics extracted
  eco: port registers at slow, mean 550.9 ps, worst 28.1 ps off, 42 more than 25 ps early, 42 buffers inserted
  eco: 0 lane clock pins given a buffer of their own
  eco: 4 leaf buffers moved to their registers
  [INFO RSZ-0034] Found 218 slew violations.
  [INFO RSZ-0037] Found 707 long wires.
  [INFO RSZ-0038] Inserted 780 buffers in 740 nets.
  [INFO RSZ-0032] Inserted 86 hold buffers.
  eco repaired slow: setup_wns 40.4, setup_tns 0.0, hold_wns 21.4, hold_tns 0.0 ps
  eco repaired fast: setup_wns 201.6, setup_tns 0.0, hold_wns 10.0, hold_tns 0.0 ps
  eco: 1013 new, resized or moved cells, wires of 3055 nets destroyed (1116 nets beside them)

In this build every lane hangs on its own tap, so no lane clock pin needed a buffer. The routed
tree's mean at SS, 550.9 ps, lies 94.6 ps under the global route's estimate of 645.5 ps; every port
register was within 28.1 ps of it, and the 42 that were 25 to 28.1 ps early each took one buffer
(about 22 ps), which the 25 ps threshold of the port balance asks for though none was near the
58.8 ps limit. ``repair_design`` judged the routed lengths against the 100 um bound and found 707
long wires, whose 780 buffers make most of the ECO's changes.

Its detailed route stopped with DRT-1231 (``u_egress.g_lane[4].u_lane.held[26]$_DFF_P_/D`` without
an access point) in the second optimization pass (18,226, 2,099 markers), destroyed that net's
wires and routed again, and stopped a second time on the same pin (19,697, 3,628
and 2,958 markers at 60% of the third pass). The wires were therefore not the cause; the
legalization had put a cell against that pin. The ECO's legalization now keeps one site free on
either side of each cell that it may move (``fe41535``), and the ECO runs again from the routed
database.

Flat timing of the bounded-wire build, before its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing CHECK_TOP_RESULTS=build/top_back/results/asap7/cwe_top/base`` on the routed
database before the ECO::

  flat_timing: FAIL func setup slow worst slack -78.0 ps
  flat_timing: ok func hold slow worst slack 9.7 ps
  flat_timing: ok func hold fast worst slack 0.9 ps
  flat_timing: ok shift setup slow worst slack 4208.4 ps
  flat_timing: FAIL shift hold slow worst slack -60.6 ps
  flat_timing: FAIL shift hold fast worst slack -35.9 ps

With every lane on its own tap, func hold inside the lanes is met at FF (+0.9 ps, against -10.3 ps
on the closure build). The shift hold misses are those that the ECO repairs. Setup reads worse flat
than in the flow's timing with the lane views on two endpoints: ``u_egress.u_port.count[2]`` and
``count[1]`` at -78.0 and -73.0 ps flat, against -38.1 and -33.1 ps in the flow's final report;
``held[20]`` and ``stage1_data[84]`` read the same in both (-45.0, -36.8 ps). The full path to
``count[2]`` (flat, SS) starts at ``egress_ready``, whose 470 ps budget counts from the reference
register that ``at_mean_arrival`` picks: flat, that is a lane register,
``g_lane[5].u_lane/u_front.buffer[4][49]`` at 616.5 ps, since the lanes' registers outnumber the
top's and set the mean; with the lane views, as in the flow and in sign-off, the mean is the top's
registers' alone (550.9 ps at SS in the ECO's reading of the routed tree). The port paths therefore start later flat, and the flat check's port
budgets are not those of the top's sign-off. The same path spends 154.7 ps in ``wire17636``
(``BUFx6f``) and 126.1 ps in ``wire17314`` (``BUFx12f``), global-route wire buffers on routed nets
that the ECO's ``repair_design`` counts among its 707 long wires.

The run again with the padded legalization (``fe41535``) repaired as before (``eco: 1013 cells
that may move keep a site free on either side``; wires of 2,856 nets destroyed) and its route,
17,546 and 1,791 markers after its first two passes, stopped with DRT-1231 on the same pin. Its
log reads ``eco: DRT-1231 on 1 pins, their wires destroyed, routing again``, but the pattern that
took the pin's name from the router's message, ``{DRT-1231\][^\n]*?Pin (\S+)}``, matched only the
name's first letter, since one non-greedy quantifier makes a whole Tcl expression non-greedy:
``findITerm u`` found nothing, and no wire was destroyed in any of the three retries. The pattern
is now ``{DRT-1231\] Pin (\S+)}`` (checked on the logged line), and a second stop destroys every
signal wire and routes the whole design from its global route guides. The third ECO's retry, which
had destroyed nothing either, was stopped; no ECO of the bounded-wire build has finished.

DRC of the bounded-wire build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock rule at 1.5 times the width on M6 and M7 (``06057c9``) was judged on the bounded-wire
build's routed database before its ECO (``base/6_final.gds``), with sign-off's drc check alone at
``-j 14``, from a copy of the top's configuration whose two layout paths name that database instead
of the ECO's::

  PASS  drc          3 of 3 items passed, 1672 s
          note: the deck ran on 366 of the die's 1830 windows; --seed draws others
          note: 312417 markers lie in 18 rules that stock blocks break too, and are not judged

The 18 M6.W.3 and 4 M7.W.3 markers of the closure build are gone. This is no sign-off of the top:
the ECO changes cells and signal wires, though not the trunk and tap wires that broke the rule. The
pending row for drc is removed, so that the next whole run judges the rule without it.

A fourth ECO run, with the fixed retry and the database written before its route
(``6_eco_placed.odb``), repeats the third exactly up to its route (17,546 markers after the first
pass). Read from that database, the pin's register ``u_egress.g_lane[4].u_lane.held[26]`` (SDFHx1,
MX, at (371.898, 149.850) um) has no other cell within 1 um in its row, was neither moved nor
resized by the ECO, and its D net ``_07923_`` (from ``_19002_``, OA211x2, 47 um west and 23 um
south, to it and ``_20991_`` A2) keeps its routed wire. Of the seven cells in the rows above and
below within 0.5 um, three were compared with the routed database (``wire17924``, a BUFx16f directly
below, ``_20944_`` and ``_23929_``) and stand there with the same masters. No cell beside it and no
changed wire was found to explain the stop; the cause is not yet found. The run was stopped in its route's second pass.

Flat timing against the top's reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check (``scripts/flat_timing.sh``, ``3a65ac8``) now counts the port budgets from the same
register as the top's own timing. A first sta pass times the top alone with the lanes as their
timing views, exactly as the top is signed off, and names the register that each
``at_mean_arrival`` of the mode's constraints chooses there, with the value of each
``mean_clock_arrival``; the flat pass reads a copy of the constraints (under the check's work
folder) with those in place of the calls. Run on the bounded-wire build's routed database before
its ECO (``FLAT_TOP_RESULTS=build/top_back/results/asap7/cwe_top/base scripts/flat_timing.sh``)::

  flat_timing: reference core_clk u_egress.g_lane[0].u_lane.capture_data[45]$_DFF_P_/CLK
  flat_timing: reference ring_clk u_ring_reset_sync.reset_out_n$_DFF_PN0_/CLK
  flat_timing: mean core_clk slow 550.696
  flat_timing: FAIL func setup slow worst slack -52.4 ps
  flat_timing: ok func hold slow worst slack 9.7 ps
  flat_timing: ok func hold fast worst slack 0.9 ps
  flat_timing: reference scan_clk u_egress.u_format.lane_crc[4][6]$_SDFFCE_PN0P_/CLK
  flat_timing: ok shift setup slow worst slack 4230.4 ps
  flat_timing: FAIL shift hold slow worst slack -60.6 ps
  flat_timing: FAIL shift hold fast worst slack -35.9 ps

The core tree's mean at the top alone, 550.7 ps at SS, equals the ECO's reading of the routed tree
(550.9 ps). Func setup at ``u_egress.u_port.count[2]`` reads -52.4 ps against -78.0 ps with the flat
mean, and 14.3 ps worse than in the flow's final report (-38.1 ps); ``held[20]`` and
``stage1_data[84]`` read as before (-45.0, -36.8 ps). The shift hold misses, on
``u_ring_node.u_crossing.fetch_data[*]`` (scan_clk through the ring tree to the core tree), do not
depend on the port reference and are those that the ECO repairs. Measuring ``mean_clock_arrival``
again after the constraints' exceptions did not end within the check's 30 minutes, so the pass
reads the value back from the variable that the constraints set. A view file list of one file fails
as intended (``make check-flat-timing-bad``).

Fifth ECO run of the bounded-wire build: the retry, and a stall in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco NUM_CORES=14`` at ``3a65ac8`` (ECO of ``e85ba9b``) repaired exactly as the runs
before (``eco before slow: setup_wns -51.5, hold_wns -61.4 ps``, 83 setup, 15 hold endpoints, 21
slew misses; ``eco repaired slow: setup_wns 40.4, hold_wns 21.4``, ``fast: hold_wns 10.0``). Its
route then went::

  [ERROR DRT-1231] Pin u_egress.g_lane\[4\].u_lane.held\[26\]$_DFF_P_/D does not have access point
  [WARNING FLW-0004] eco: DRT-1231 on 1 pins, their wires destroyed, routing again
  [ERROR DRT-1231] Pin u_egress.u_port.egress_data\[88\]$_DFF_P_/SI does not have access point
  [WARNING FLW-0007] eco: DRT-1231 again on 1 pins, the wires of all 26393 signal nets destroyed, routing from the guides
  ...
  Took 4403 seconds: detailed_route ...
  eco: detailed route left 2384 violations

The fixed retry destroyed the first pin's wire, and the route passed that pin and stopped in the
same (third) pass on another. The router gives DRT-1231 in ``FlexDRWorker::initNet_term_helper``
when none of a pin's access points lies inside the worker's box, for a pin that a wire of its net
reaches inside the box; the first pin's kept M2 wire ends on its preferred access point 7.75 nm
inside the pin's left edge, which a box edge can fall between. The route from the guides passed
every pass without DRT-1231 but stalled: 20,442, 5,656 and 5,128 violations after its first three
passes, then 2,486 from the ninth pass on, and 2,384 after the 64th. Of the 2,389 markers of the
tenth pass, 1,094 lie in one 20 um square of the spine at (140, 140) um and almost all others along
the spine at y = 151 to 157 um (shorts 818, end-of-line keep-out 741, spacing 349). In the 25 x 12
um box at (140, 148) um the ECO's database holds 289 cells more than the routed one, 281 of them
BUFx2 wire buffers of ``repair_design``: the 100 um bound put 780 buffers on 707 routed nets where
the extracted layout had 21 slew misses, and many of those nets pass the spine at that point. The
run went on to fill and wrote a database with the violations; it is not used.

Fix (``2387f6e``): on the routed database the untouched nets carry their extracted parasitics, so
the resizer reads their real slew and the ECO repairs without the bound (``TOP_ECO_MAX_WIRE_LENGTH``
0); and it routes every signal net from the guides (``TOP_ECO_ROUTE_ALL`` 1), since the incremental
route stopped with DRT-1231 in all five runs.

Sixth ECO run of the bounded-wire build: routed clean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco NUM_CORES=14`` at ``2387f6e``, ECO without the wire bound and with the route from
the guides. Without the bound ``repair_design`` took 8 s and the ECO changed 392 cells, against
1,013 with it::

  eco repaired slow: setup_wns 40.1, setup_tns 0.0, hold_wns 21.4, hold_tns 0.0 ps
  eco repaired fast: setup_wns 217.2, setup_tns 0.0, hold_wns 10.0, hold_tns 0.0 ps
  eco repaired: 0 setup and 0 hold endpoints failing, 4 slew and 0 capacitance violations, ...
  eco: 392 new, resized or moved cells, wires of 1448 nets destroyed (652 nets beside them)
  eco: the wires of all 28431 signal nets destroyed, routing from the guides
  [INFO DRT-0199]   Number of violations = 16318.     (first pass)
  [INFO DRT-0199]   Number of violations = 2440.      (second pass)
  [INFO DRT-0199]   Number of violations = 0.         (eighth pass)
  eco: detailed route left 0 violations

The route from the guides took the course of the build's first route (15,172 and 2,142 markers
after its first two passes, zero after the seventh), with no DRT-1231, in 3,213 s (54 minutes). The
final report of the eco variant (``6_report.log``, extracted at each corner)::

  final slow setup_wns_ps -38.8
  final slow setup_tns_ps -666.3
  final slow hold_wns_ps 19.7
  final fast setup_wns_ps 205.5
  final fast hold_wns_ps 4.8

Hold is met at both corners (-61.4 / -31.4 ps before the ECO). Setup is -38.8 ps at SS (TNS -666.3,
against -45.0 / -1,318.1 ps before): the repair's 40 ps margin was spent, since every net was
routed again rather than only the changed ones, so the estimate of +40.1 ps does not carry to the
new route. The worst endpoints are the egress format's ``stage1_data`` (-38.8 ps at
``stage1_data[10]``), the egress lane slice 2's ``held`` registers (-28.6 ps) and lane 7's capture
gate enable (-28.3 ps). No whole sign-off has run on this database yet.

Flat timing of the sixth ECO database: ``FLAT_TOP_RESULTS=build/top_back/results/asap7/cwe_top/eco
scripts/flat_timing.sh func shift`` (flat check of ``3a65ac8``)::

  flat_timing: reference core_clk u_ingress.u_port.entry0[62]$_DFF_P_/CLK
  flat_timing: mean core_clk slow 550.892
  flat_timing: FAIL func setup slow worst slack -38.8 ps
  flat_timing: ok func hold slow worst slack 19.7 ps
  flat_timing: ok func hold fast worst slack 2.9 ps
  flat_timing: ok shift setup slow worst slack 4301.1 ps
  flat_timing: ok shift hold slow worst slack 30.5 ps
  flat_timing: ok shift hold fast worst slack 6.2 ps

Flat, every check but func setup passes, and func setup equals the flow's final report (-38.8 ps);
func hold at FF reads 1.9 ps worse flat than in the final report (+2.9 against +4.8 ps).

Sign-off's timing group alone on the sixth ECO database (``signoff run signoff/cwe_top.toml -j 10
--only timing``, 5,386 s; no sign-off, since the other checks did not run)::

  PASS  parasitics, corners, constrained, exceptions, sdc
  OPEN  slack  fail setup/func/SS: -0.038756 ns, u_egress.g_lane[2].u_lane.hold_valid$_SDFF_PN0_/QN
               to u_egress.u_format.stage1_data[10]$_DFF_P_/D; 55 of 14010 endpoints miss, by 0.6663 ns in all
  OPEN  electrical  slew/func/SS: 36 pins over; worst wire17702/A 0.4224 ns; TT 17, FF 10 pins
  FAIL  clocks  nothing fails under the pending row cwe_top:clocks:*: remove the row
  figures: setup_slack_ns=-0.038756 hold_slack_ns=0.004779 timed_endpoints=28390

Port skew and clock slew now pass (class 1), and hold passes in both modes (class 3); the clocks
pending row is removed. Setup (-38.8 ps) and 36 slew pins at SS, on wire buffers, stay open.
