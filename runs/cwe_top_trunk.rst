cwe_top, clock trunk from the floorplan
=======================================

The tree of commit ``1351a5d`` came from the tree builder alone. It built one H-tree for the 55
"macro" sinks (eight lane pins and 47 clock gates) across the whole die, with an average sink wire
of 554 um, and one for the 1,745 ungated registers, seven levels deep, and then added 98 delay
buffers to balance them. The balance after the tree lifted the mean to 935 ps at SS, and 796 delay
buffers, 2,889 HB cells of hold repair after the tree and 583 more at global route followed
(``cwe_top_clock.rst``). At that insertion 5% OCV costs about 47 ps a side.

This round replaced the top of the tree with a trunk drawn from the floorplan
(``flow/top/clock_trunk.tcl``) and measured it on the placement of ``1351a5d`` (the lane of the
derived outline), copied to scratch folders, from the tree step with the flow's own make rule.
The specification's Clock subsection gives the design and its target.

Trunk
-----

The root mux at the west edge drives a placed ``BUFx16f`` beside it and a run of repeaters at most
100 um apart along the spine's middle to the die's middle, then one run to each half and from each
half to its two lane columns and up the channel to the north strip. A column has three taps, for
its two lane pins, for the clock gates nearest it and for the ungated registers nearest it, and
each half of the strip one for its gates and one for its registers. The tree builder gets only the
tap nets and the gated nets (``-clk_nets``). Clock gates move to the median of their registers
before the tree.

Arrivals at SS on the placement estimate, trial 5:

.. code-block:: text

   TREE trunk clock_trunk_root       A  41.6 Y  74.2
   TREE trunk clock_trunk_middle     A 189.8 Y 226.5
   TREE trunk clock_trunk_west       A 282.7 Y 321.7
   TREE trunk clock_tap_column_0     A 341.5 Y 374.4
   TREE trunk clock_tap_north_west   A 388.0 Y 415.7
   TREE lane g_lane\[0\].u_lane      pin 382.6 regs 584.7

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean at SS (ps)
     - spread before the balance (ps)
     - result
   * - 1
     - trunk of ``BUFx12`` every 80 um, lanes and gates on each column's tap
     - 637
     - 528 to 915
     - lane pins at 464 to 523 ps, so lane registers 29 to 88 ps late; the north tap was moved
       66 um by the legalizer in the full strip
   * - 2
     - ``BUFx16f`` every 100 um, gates on taps of their own, north taps fixed in the channel
     - 578
     - 482 to 863
     - lane registers still 43 to 60 ps late behind the tree builder's two levels
   * - 3
     - lanes on taps of their own, driven directly
     - 576
     - 467 to 869
     - lanes within 24 ps of the mean; ungated registers 471 to 556, gated 583 to 649
   * - 4
     - tap delay chains, then the branch balance (raise limit 100 ps)
     - 690
     - after: 674 to 844
     - every tap within 12 ps; the raise went to its limit on 16 lockup latches
   * - 5
     - lockup latches left out of the balance, north gates driven directly
     - 680
     - after: 663 to 847
     - port registers within 58.5 ps; raise still 90 ps, for a few gated branches
   * - 6
     - raise limit 50 ps, then the flow's full repair
     - 629
     - after: see below
     - setup -34.8 ps (``scan_out[14]``, 2 endpoints), hold +10 ps margin with 1,557 cells
   * - 7
     - a late gate behind a shared buffer climbs to its tap's net
     - 628
     - after
     - ``u_egress.g_lane[1].u_lane.hold_gate`` moved from +147 to +81 ps
   * - 8
     - as 7, climbing onto the trunk above the tap
     - 628
     - after
     - no gain: the gate stood 150 um from the trunk point, and the wire took back the levels;
       reverted

The tree builder's latency balance uses the lane view's insertion delay only when it builds a whole
clock. With the tap nets as roots it reported ``CTS-0179 No paths found for pin`` for the
registers and ``CTS-0036 inserted 0 delay buffers``, so the lanes are served early by the trunk:
their taps drive the pins one tree level above the registers' taps.

One stage of the tap chains adds 22.6 ps at SS. Trial 5 needed 3 to 5 stages at the three ungated
column taps, 12 buffers where the balance had put a buffer at each early leaf before.

Result of trial 6 against the earlier flow
------------------------------------------

.. list-table::
   :header-rows: 1

   * - after the tree, placement estimate
     - commit ``1351a5d``
     - trunk (trial 6)
   * - mean insertion at SS / FF
     - 935 / 556 ps
     - 629 / 398 ps
   * - port registers from the mean, SS / FF
     - 46.8 / 66.3 ps
     - 105.7 / 53.2 ps (one register; the rest within 58.8)
   * - setup after repair
     - -36.2 ps
     - -34.8 ps (``scan_out[14]``)
   * - hold cells to clear hold with 10 ps margin
     - 2,889
     - 1,557

What is left
------------

- ``u_egress.g_lane[1].u_lane.hold_clk`` gates 136 registers spread over 230 um of the spine,
  and they clock 57 to 81 ps late even with the gate on its tap's net. It is the main source of
  hold repair (the first 300 hold endpoints of trial 6 are its registers). Splitting the gate by
  cluster, or placing its registers closer, would end it; neither was tried.
- The raise to 638 ps comes from gated branches 30 to 38 ps late behind shared buffers.
- These are placement-estimate figures. The trunk will be routed on M6 and M7 at double width,
  faster than the M5 estimate, but alike for every tap, since every tap sits behind the same
  number of trunk stages.

Top build on the frozen lane
----------------------------

The top was then built from synthesis with the trunk and the review's fixes (commit ``9933987``,
``make top-grt NUM_CORES=6``, on the frozen lane's abstract and its routed timing views), on the
locked outline of 604.848 x 294.740 um and the new power grid. The tree step's own lines::

  clock_trunk: 47 clock gates moved to their registers
  clock_trunk: 15 lane lockup latches moved from gated nets to the core clock
  tap_balance: after the tree, target 580.0 ps at SS
  tap_balance: after the tree, one stage adds 22.4 ps
  clock_balance: round 2, target up from 602.1 to 629.2 ps
  ring_balance: after the tree, 23 buffers ahead of the ring tree, ring now 614.4 ps
  port_balance: after the tree, slow corner, mean 618.7 ps, port registers at most 22.6 ps off, 0 over 58.8 ps
  port_balance: after the tree, fast corner, mean 391.7 ps, port registers at most 44.9 ps off, 0 over 58.8 ps

.. list-table::
   :header-rows: 1

   * - after the tree, placement estimate
     - commit ``1351a5d`` (earlier tree)
     - commit ``9933987`` (trunk)
   * - mean insertion at SS / FF
     - 935 / 556 ps
     - 618.7 / 391.7 ps
   * - port registers from the mean, SS / FF
     - 46.8 / 66.3 ps (3 over 58.8)
     - 22.6 / 44.9 ps (none over)
   * - delay buffers of the balance
     - 796
     - 422 at 357 early branches, 17 in tap chains, 23 in the ring chain
   * - setup after repair
     - -36.2 ps
     - -11.7 ps (``scan_out[7]``, 2 endpoints)
   * - hold cells to clear hold with 10 ps margin
     - 2,889
     - 1,096

The global route had no overflow (14.44% usage, M7 at 1.56%). On its parasitics the taps came out
from 645 to 694 ps at SS: the east half's taps, lanes 2 and 6 included, arrive about 40 ps after
the west half's, where the placement estimate had them level. The tap balance at global route
then delays every tap towards the latest, which lifts the mean to about 690 ps.

Two faults of the global route step showed on the way and are fixed in the flow: chain buffers
made directly in the database took names that the tree step had used (``invalid command name
"NULL"``), and buffers made outside the resizer left the parasitics estimate inconsistent for the
ring chain's ``insert_buffer`` (``EST-0104 inconsistent parasitics state``). The chains now go in
through ``insert_buffer`` between incremental routes, as the port balance's buffers do, and the
ring chain too.

The global route step with these fixes printed::

  tap_balance: at global route, target 693.9 ps at SS
  ring_balance: at global route, 3 buffers ahead of the ring tree, ring now 699.4 ps
  port_balance: at global route, slow corner, mean 694.6 ps, port registers at most 23.9 ps off, 0 over 58.8 ps
  port_balance: at global route, fast corner, mean 450.1 ps, port registers at most 49.8 ps off, 0 over 58.8 ps
  [INFO RSZ-0094] Found 182 endpoints with setup violations.

Against the tree of commit ``1351a5d`` at global route (port registers 89.6 ps at SS and
103.7 ps at FF from the mean, 123 over 58.8 ps), none is over now. The repair after global
routing started at -100.7 ps on ``scan_out[7]``, the output of a lane chain in the east column that
crosses the die to the west edge against the core clock's 588 ps budget, and ended as below::

      final |      46 |     294 |       44 |      1 |    13 |    -0.0% |  -80.885 |    -1301.7 |     -404.7 |     11 | u_egress.u_port.count\[1\]$_SDFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 294 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 502 hold buffers.

.. list-table::
   :header-rows: 1

   * - global route, after its repair
     - commit ``1351a5d`` (earlier tree)
     - trunk
   * - overflow, usage
     - 0, 14.82%
     - 0, 14.39%
   * - mean insertion at SS / FF
     - 988 / 589 ps
     - 694.6 / 450.1 ps
   * - port registers from the mean, SS / FF
     - 89.6 / 103.7 ps, 123 over 58.8
     - 23.9 / 49.8 ps, none over
   * - setup WNS, endpoints
     - -171.2 ps (``scan_out[6]``), 11
     - -80.9 ps (``u_egress.u_port.count[1]``), 11
   * - hold after repair, cells
     - -5.4 ps, 583 more
     - +10 ps margin, 502 more

The step took 51 minutes at 6 threads. It ran through the flow's global route step alone on the
tree of ``9933987``, since the restart rule would have rebuilt the tree for the changed scripts.
That tree's chains were made in the database; the committed flow makes them through the resizer
at both steps, and a build of the whole committed flow has not been run. Open from here: the 11 setup endpoints (the egress port's
beat count and the east column's ``scan_out`` ports), and the 40 ps by which the east half of the
trunk is late at global route. Routing the trunk on the upper layers, rather than delaying the
west half to meet it, would keep the mean near 650 ps. Detailed routing of this database was not
started in this session.

Detailed route of the global route above
----------------------------------------

The global route database of ``9933987`` went into the flow's route step alone
(``5_2_route``, eight threads, beside the lane's build for its first hour). Its first pass took
1 h 52 min (13 h 40 min of processor time) and left 17,397 markers, against 12,412 in 35 minutes
for the top of ``58a1a96``, which had no routing rule on its clock nets::

  [INFO DRT-0199]   Number of violations = 17397.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    407      0    312      0     57      0      8      0
  EOL                  0    677      0    182      0    191      0     15      0      3      0      0
  Metal Spacing       24    472      0    720      0    879      0     83      0     32      0      3
  Recheck             11   2131      0   1567      0    545      0    176      0     45      0     11
  Rect Only            0      0      0      0      0      0      0      0      0     34      0      0
  Short                0   2415     99    521      4    651     15     70      8    141      0      1
  eolKeepOut           0   3348      0    647      0    807      0     66      0     19      0      0

The second iteration reached 10% in 20 minutes, which put convergence far past the session, so
the run was stopped there. The rule of twice the spacing on M4 to M7 sat on all 1,427 clock nets,
the leaf nets among the registers included. Leaf nets now keep the default rule
(``clock_ndr.tcl``): the leaves are short since the gates stand at their registers, and the
long branches that the rule was made for are the trunk's and the tree's upper levels.

Rebuild with the chain tails
----------------------------

The east column's ``scan_out`` misses at global route came from the lane's own path to its
``scan_out`` pin (387 ps from its clock pin at SS, 190 ps of it behind the lane's insertion) and
about 500 um of wire to the ports on the west edge, against the port's half-period budget. Each
chain now ends on one of the 16 core flops nearest the ``scan_out`` ports (``scan_stitch.tcl``,
specification, Scan), so the lane's output reaches an SI pin with the whole period. The top was
built again from synthesis (``make top-grt TOP_WORK=build/top_full NUM_CORES=4``, on the lane
views of the 20% slew margin build, whose abstract is the same as the signed lane's). The stitch
printed, for example::

  Scan chain 15: 0 ring and 390 core flops, then 2505 in g_lane\[7\].u_lane, then u_ingress.u_dispatch.lane_in_tag\[3\]$_DFF_P_
  Scan stitch: 16 chains, 20 lockup latches

``make check-scan`` on this placement (``CHECK_TOP_RESULTS`` set to the build) flushed all 16
chains of the top with the lanes' chains inside::

  scan_shift: ok, 16 chains, 8723 shift cycles

After the tree the port registers sat within 21.2 ps (SS) and 45.8 ps (FF) of a mean of 617.4 and
390.9 ps, and setup repair ended with the ``scan_out`` ports met; the worst endpoint was a clock
gate enable in the egress lane slice, -4.8 ps (2 endpoints). Hold repair found 913 endpoints and
the database holds 1,187 hold cells after the tree (1,096 in the build of ``9933987``); the
step's own ``Inserted 7 hold buffers`` counts only its last round, after its buffer count had
wrapped. The tree step printed::

  port_balance: after the tree, slow corner, mean 617.4 ps, port registers at most 21.2 ps off, 0 over 58.8 ps
  port_balance: after the tree, fast corner, mean 390.9 ps, port registers at most 45.8 ps off, 0 over 58.8 ps

Two global route trials on this tree did not converge and were stopped:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - trunk on M6 and M7
     - ``set_routing_layers -clock M6-M7``, with the trunk's nets as the only clock-type nets
       above the leaves and the nets between the tree's buffers as signals
     - after 30 extra iterations 158 tiles still over, by up to 188, in the spine at x 300 to
       400 um, and the router began to drop the routing rule on clock nets (GRT-0273).
       Reverted.
   * - M2 and M3 keep fewer tracks
     - adjustments of 50% on M2 and 40% on M3 in place of 25%, to ease the detailed router's
       pin access
     - 79 horizontal tiles over after 25 extra iterations, in the spine at x 350 to 450 um,
       where the broadcast and output buses run along it. Reverted.

The build's global route then ran again with the stock clock layers and adjustments, and with the
leaf nets at the default rule. The build's stages come from three commits: synthesis to
placement from ``ab4e5e0``, the tree from ``90ff3da`` (rerun when ``clock_ndr.tcl`` went back),
and global route from ``6b89a78``, run through the flow's step directly with the restart rules
left out, since the leaf rule changes nothing before global routing.

Global route of the rebuild
---------------------------

With the stock clock layers and adjustments, and the leaf nets at the default rule
(``clock_ndr: 774 clock nets at twice the spacing ..., 8 into lanes and 653 leaf nets left at
the default``), the first route converged after 11 extra iterations, and the step ran in 33
minutes at 14 threads::

  Total          7612654       1087277           14.28%             0 /  0 /  0
  tap_balance: at global route, target 680.0 ps at SS
  port_balance: at global route, slow corner, mean 675.7 ps, port registers at most 22.7 ps off, 0 over 58.8 ps
  port_balance: at global route, fast corner, mean 435.5 ps, port registers at most 56.2 ps off, 0 over 58.8 ps
        final |      38 |     207 |       41 |      1 |    16 |    -0.0% |  -44.822 |    -1245.8 |     -162.8 |      7 | u_egress.u_port.read_pointer\[3\]\[1\]$_SDFF_PN0_/D
  [INFO RSZ-0032] Inserted 323 hold buffers.

The taps came out from 637.5 to 680.0 ps at SS on the global route's parasitics, the east half
again about 25 ps after the west, and every tap was brought to the latest. No ``scan_out`` port
is among the misses any more. The seven left are the egress port's read pointer copies and beat
count, which ``egress_ready`` reaches within its 470 ps budget only through its fanout along the
north strip. The database holds 1,505 hold cells.

.. list-table::
   :header-rows: 1

   * - global route, after its repair
     - build of ``9933987``
     - rebuild with the chain tails
   * - overflow, usage
     - 0, 14.39%
     - 0, 14.28%
   * - mean insertion at SS / FF
     - 694.6 / 450.1 ps
     - 675.7 / 435.5 ps
   * - port registers from the mean, SS / FF
     - 23.9 / 49.8 ps
     - 22.7 / 56.2 ps
   * - setup WNS, endpoints
     - -80.9 ps (``u_egress.u_port.count[1]``), 11
     - -44.8 ps (``u_egress.u_port.read_pointer[3][1]``), 7
   * - hold cells (tree, then global route)
     - 1,096, then 502
     - 1,187, then 323 (1,505 in the database)

Detailed routing of this database
------------------------------------

The flow's route step (``5_2_route``) started on it at 14 threads, with the leaf nets at the
default rule. The first pass took 39 minutes (8 h 10 min of processor time, against 13 h 40 min
for the build of ``9933987``) and the second 60 minutes::

  [INFO DRT-0199]   Number of violations = 15304.
  [INFO DRT-0199]   Number of violations = 1954.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0     48      0     59      0     19      0      2
  EOL                  0    131      0     12      0     32      0      2      0      0      0
  Metal Spacing       13     27      0    216      0     70      0     10      0      4      0
  Recheck              8    217      0    134      0     15      0      0      0      0      0
  Rect Only            0      0      0      0      0      0      0      0      0      3      0
  Short                0     66      2     52      1     56      0      2      0      0      0
  eolKeepOut           0    519      0     58      0    161      0     15      0      0      0

The third pass took 34 minutes and left 1,421 (``Number of violations = 1421``). That run ended
with its session in the fourth pass. The same step ran again from the same global route at the
same 14 threads and repeated the first three passes (15,304, 1,954 and 1,421 markers; 46, 58 and
32 minutes, since other runs shared the cores in its first pass). From there it converged: 51
markers after the fourth pass (23 minutes), 7, 5 and 5 after the guide passes (11, 4 and 5
minutes) and 0 after the first stubborn-tiles pass (14 minutes)::

  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 3:16:29[h:]min:sec. CPU time: user 124036.70 sys 1382.07 (1063%). Peak memory: 18172988KB.

Total wire length 617,829 um, 338,208 vias (``5_2_route.log``).

.. list-table::
   :header-rows: 1

   * - detailed route
     - build of ``9933987`` (rule on every clock net, 8 threads)
     - rebuild (leaf nets at the default rule, 14 threads)
   * - first pass: markers, time, processor time
     - 17,397, 1 h 52 min, 13 h 40 min
     - 15,304, 39 min, 8 h 10 min
   * - second pass: markers, time
     - stopped at 10% after 20 min
     - 1,954, 60 min
   * - third pass: markers, time
     - -
     - 1,421, 34 min (32 min in the repeat)
   * - fourth pass and later: markers, time
     - -
     - 51, 7, 5, 5, 0; 23, 11, 4, 5 and 14 min
   * - whole step
     - stopped
     - 3 h 16 min, 0 violations, peak 17.3 GB
