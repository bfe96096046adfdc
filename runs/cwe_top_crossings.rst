cwe_top, rebuild from a clean checkout with the crossing nets
=============================================================

Every slew miss of the top's last two sign-off runs (29 pins at SS on the eco2 database, 9 on
eco3; ``cwe_top_closure.rst``, "Slew after the second pass" and "Third ECO pass") sat at the far
end of a net between the spine and the north strip, about 125 um across the upper row of lanes
through a channel without cell rows, routed on M3 behind a ``BUFx2`` that the resizer had put at
one end. This record covers the change that makes each such crossing a net of its own before the
placement's repair (``flow/top/crossing_nets.tcl``), the forms that failed on the way, and the
rebuild of both levels from a clean checkout with it. The build folder was empty at the start:
every stage ran from synthesis.

Lane, rebuilt
-------------

``make lane-final lane-views NUM_CORES=8`` at ``422ee41`` (43 minutes), then ``make signoff-lane
NUM_CORES=3`` (``signoff run signoff/cwe_lane.toml -j 3``, 998 s, not recorded)::

  SIGNOFF PASS cwe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=5003.8 ... power_mw=61.337 period_ns=1.176 setup_slack_ns=0.08757
           hold_slack_ns=0.005067 timed_endpoints=22168

The lane repeats its signed build exactly at eight threads: the same setup (+87.6 ps at SS),
hold (+5.1 ps at FF), area and power as the build of ``4931010``.

Top: the crossing nets
----------------------

Each signal net with pins on both sides of the middle of the upper row of lanes, other than the
clock tree's nets and nets on a port, is a crossing: 635 on this build's global placement (414
with one far load, 213 with two to four, 8 with more; 340 driven straight from a register). Before the
placement's repair each becomes a net of its own, from a ``BUFx12f`` at one mouth of a channel
to the other mouth, where a second buffer takes it unless its far loads are few and within
20 um. The crossing nets are marked in the database, left out of every ``repair_design`` of the
flow and the ECO, and typed CLOCK before global routing, which gives them the clock nets' layer
range (M4 to M7); the channels lose M2 to M4 for the global route, except for 10 um at each end.

Four forms failed before this one, each on the first stage that read it:

.. list-table::
   :header-rows: 1

   * - form
     - stage and tool line
     - cause, and what changed
   * - crossing net and both buffers ``set_dont_touch`` for the whole flow
     - placement resize: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       _16162_`` after ``[WARNING ODB-1211] ... Load pin 'crossing_drive11154/A' is dont_touch``
     - the near buffer is a load of the driver's net, which ``repair_design`` buffers; the
       buffers are no longer untouchable
   * - crossing net ``set_dont_touch`` for the whole flow
     - tree step, setup repair: ``[ERROR ODB-0372] Attempt to disconnect iterm _29939_/A of
       dont_touch net crossing_net10734``
     - the pin swap move of ``repair_timing`` does not ask; the nets are untouchable only during
       each ``repair_design`` run
   * - buffers straight above and below the driver, far buffer under the far loads
     - placement report: setup -322.1 ps at SS, ``scan_in[7]`` through ``crossing_drive11172``
       (96.6 fF, 1,940 ps of slew) to ``u_egress.u_port.read_pointer[5][1]`` SI
     - the crossing net ran 400 um along the north strip from the west edge; the far buffer
       moved straight across from the near one
   * - buffers straight above and below the driver
     - global route: 198 of the 635 crossing nets down a channel on M3 with M2 along the spine
       and strip (``crossing_net10963``: BUFx12f at (228.1, 283.9) um to ``_26924_/C`` at
       (224.7, 158.1) um by way of the channel at x = 153.3 um), up to 754.9 ps of slew at SS on
       the global route estimate, with the CLOCK type and with ``set_routing_layers -clock``
       in the session alike
     - the buffers now stand at the channel mouths, and the channels lose M2 to M4
   * - channels without M2 to M4 over their whole length
     - global route: ``[ERROR GRT-0183] Net clock_tap_north_west_clock: heap underflow during
       3D maze routing``
     - the routing cells at the mouths, where the trunk's and the crossings' buffers stand, lost
       those layers too; the region stops 10 um short of each end

Placement, by form (``make top-place``, ``build/top_back/place_figures.txt``):

.. list-table::
   :header-rows: 1

   * - build
     - top cells
     - area (um2)
     - setup WNS, TNS at SS (ps)
   * - bounded-wire build (``5be63fe``, ``cwe_top_closure.rst``)
     - 25,180
     - 4,650
     - -203.0, -577.6
   * - crossings straight across, far buffer under the far loads
     - 24,264
     - 4,622
     - -322.1, -1,261.9
   * - crossings straight across
     - 24,318
     - 4,631
     - -32.7, -269.4
   * - crossings up the channels (this build)
     - 24,909
     - 4,700
     - -54.3, -631.5

The worst endpoints of this build at placement are the egress format stage's ``stage1_final``
and ``stage1_data`` registers (-54.3 ps), the family that the ECO closed on the earlier builds.

Tree, global route and detailed route
-------------------------------------

``make top-grt NUM_CORES=12`` and ``make top-final NUM_CORES=12`` at ``ea34b4a`` (the flow of that
commit from synthesis; the placement of the channel form)::

  port_balance: after the tree, slow corner, mean 591.6 ps, port registers at most 24.2 ps off, 0 over 58.8 ps
  port_balance: after the tree, fast corner, mean 376.1 ps, port registers at most 21.9 ps off, 0 over 58.8 ps
  [INFO RSZ-0032] Inserted 1123 hold buffers.                       (after the tree)
  crossing_nets: 635 crossing nets on M4 to M7, 0 of them marked now, 0 drivers made BUFx12f, ...
  Total          7314853       1119799           15.31%             0 /  0 /  0
  [INFO RSZ-0034] Found 105 slew violations.                        (crossing nets held)
  port_balance: at global route, slow corner, mean 641.3 ps, port registers at most 21.7 ps off, 0 over 58.8 ps
  final |  0 | 71 | 18 | 1 | 1 | +0.0% | 20.092 | ...               (setup repair at global route)
  [INFO RSZ-0032] Inserted 169 hold buffers.                        (at global route)
  [INFO DRT-0199]   Number of violations = 15484.                   (first pass)
  [INFO DRT-0199]   Number of violations = 0.                       (after its guide passes)
  [INFO DRT-0267] cpu time = 09:40:35, elapsed time = 00:56:02, memory = 12900.02 (MB), peak = 16570.80 (MB)

A session on the global-route database (SS, the flow's constraints, ``estimate_parasitics
-global_routing``) read no slew or capacitance miss and worst setup +15.1 ps; 312 crossing nets
have guides up to M5, 251 up to M7 and 72 up to M6. The routed wire is 638,759 um (M2 167,482,
M3 99,495, M4 168,812, M5 94,086, M6 83,977, M7 24,905).

The final report of the routed build (``6_report.log``, extracted at each corner), against the
bounded-wire build's::

  final slow setup_wns_ps -44.8        (-45.0)
  final slow setup_tns_ps -1030.7      (-1,318.1)
  final slow hold_wns_ps -55.9         (-61.4)
  final fast hold_wns_ps -26.6         (-31.4)

``runs/cwe_top_place.png`` (``make top-image``) and ``runs/cwe_top_route.png`` (``make
top-route-image``, the base variant's GDS) are of this build: the crossing buffers stand in blocks
at the three channel mouths of the spine and the north strip, and the crossing nets run up the
channels.

The ECO's first reading of that extraction::

  eco before: 57 setup and 15 hold endpoints failing, 2 slew and 0 capacitance violations, parasitics extracted
  _21724_/C                             320.00  327.25   -7.25 (VIOLATED)
  _21723_/Y                             320.00  323.36   -3.36 (VIOLATED)

Two slew misses, both on the net that the gate ``_21723_`` drives, which is no crossing, against
21 on the bounded-wire build's routed database and 36, 29 and 9 after the ECO passes of that
build. No crossing net misses.

ECO, first pass
---------------

``make top-eco NUM_CORES=12``: one pass (``eco``), rerouting only the nets that it changes, with
60 ps of setup margin, port registers brought back from 25 ps early, and the nets of extracted slew
misses moved up (``flow/top/top.mk``). Its repair read::

  eco: port registers at slow, mean 549.3 ps, worst 26.9 ps off, 15 more than 25 ps early, 15 buffers inserted
  eco: 4 leaf buffers moved to their registers
  [WARNING FLW-0009] eco: _09620_, which drives the slew miss at _21723_/Y, has no buffer as its
                     driver (AO21x1_ASAP7_75t_R), and is left to the repair
  [INFO RSZ-0034] Found 42 slew violations.        (estimates of the changed nets)
  [INFO RSZ-0038] Inserted 77 buffers in 41 nets.

Two starts stopped in the setup repair, each on a cause that the earlier ECO passes had not met:

.. list-table::
   :header-rows: 1

   * - start
     - tool line
     - cause, and what changed
   * - ``ea34b4a``
     - ``[ERROR DPL-0036] Detailed placement failed.`` on 65 cells, then ``[WARNING EST-0165]
       Exception during parasitic update: DPL-0036``
     - the setup repair legalizes inside the resizer, where the ``detailed_placement`` wrapper of
       ``fences.tcl`` that joins new cells to their fence does not reach; the 65 were the 15 port
       delay buffers, 48 wire buffers of ``repair_design`` and a moved leaf buffer, all outside
       every group. The earlier passes inserted no port delay buffer and 20 repair buffers. The ECO
       now sources ``groups.tcl`` after its clock repairs and after ``repair_design``
       (``60e3a70``).
   * - ``60e3a70``
     - ``[ERROR GRT-0232] Routing congestion too high.`` in the incremental global route of the
       setup repair (WNS -44.8 to +3.3 ps after 20 iterations)
     - the ECO's set-up took M2 to M4 out of the channels as before the flow's global route, where
       the detailed route has wires on those layers; they are now taken out only before the
       flow's global route (``20f29f1``)
   * - ``20f29f1``
     - ``[ERROR GRT-0232] Routing congestion too high.`` again, in the incremental global route
       of the setup repair, with the channels' layers left in place
     - not found yet. The session ended its runs here: the ECO has no database, and the rebuild
       no sign-off run. Differences from the earlier flow's incremental passes, which routed
       clean, that remain to be read: the 635 CLOCK-typed crossing nets with the M4 to M7 range
       and ``set_routing_layers`` in every session, and 92 more new cells before the repair
       (the congestion report of that route was not written, since the error comes before it)

