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
