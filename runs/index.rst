Runs
====

One row for each run that decided something. Timing is setup at SS with 5% OCV and 35 ps of
uncertainty, hold at the worst of SS and FF; a dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - ``cbe51c4``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - lane 7,636 each with macros, top 66,694 with lanes
     - ``sizing.rst``
   * - lane placement
     - lane
     - ``cbe51c4``
     - global and detailed placement
     - +0.240
     - 0
     - - (ideal clocks)
     - 0 (global route outside the flow)
     - -
     - 16,199 die, 4,698 cells
     - ``cwe_lane_place.rst``
   * - top placement
     - top
     - ``84d9e92``
     - detailed placement
     - -0.666 (reset paths), +0.056 (registers)
     - -0.874
     - -0.001 (ideal clocks)
     - -
     - -
     - 178,272 die, 3,703 own cells
     - ``cwe_top_place.rst``
   * - throughput
     - top RTL
     - ``aefc707``
     - testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``throughput.rst``
   * - lane clock tree and global route
     - lane
     - ``1601b8d``
     - global route (detailed route still running at this commit)
     - +0.211 (after the tree), +0.168 (global route)
     - 0
     - +0.008 (FF)
     - 0
     - -
     - -
     - ``cwe_lane_route.rst``
   * - top clock tree
     - top
     - ``6dd777c``
     - clock tree (hold repair stopped)
     - -0.431 (``core_rst_n`` paths), after repair
     - -
     - -0.188
     - -
     - -
     - 4,276 own cells
     - ``cwe_top_route.rst``
   * - lane to GDS
     - lane
     - ``b0b7617``
     - GDS, views, whole sign-off (SIGNOFF PASS)
     - +0.161
     - 0
     - +0.0075 (FF)
     - 0
     - 0 (36 of 168 windows drawn)
     - 16,200 die, 4,940 cells
     - ``cwe_lane_route.rst``
   * - mutant survivors
     - both RTL
     - ``4719659``
     - testbench, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - top to GDS
     - top
     - ``58a1a96``
     - GDS, detailed route stopped after 3 iterations
     - -0.447
     - -20.4
     - -0.341 (SS), -0.274 (FF)
     - 0
     - 1,041 (route), 46 shorts
     - 178,272 die, 25,592 own cells
     - ``cwe_top_route.rst``
   * - top sign-off, first whole run
     - top
     - ``58a1a96``
     - ``signoff`` whole (18 checks finished), project checks
     - -0.447 (flat timing)
     - -
     - -0.341
     - -
     - 1,041 (route)
     - IR 6.96% / 9.18%
     - ``cwe_top_signoff.rst``
   * - top sign-off, whole run
     - top
     - ``58a1a96`` layout, ``fb6d35d`` configuration
     - ``signoff`` whole, every check ended (SIGNOFF FAIL, 21 passed)
     - -0.447
     - -19.5
     - -0.311 (SS), -0.265 (FF)
     - -
     - 1,041 (route), 200 markers in 7 rules (drc)
     - 178,273 die, power 503.4 mW, IR 6.96% / 9.18%
     - ``cwe_top_signoff.rst``
   * - top clock tree rebuilt
     - top
     - ``fb6d35d``
     - global route with repair
     - -0.115 (scan inputs, timed at the core period in the flow only)
     - -0.21
     - -0.128 (estimate)
     - 0 (14.15%)
     - -
     - -
     - ``cwe_top_clock.rst``
   * - top chains by clock gate
     - top
     - ``0a122cb``
     - clock tree with repair
     - -0.038
     - -0.07
     - -0.119, -15.1 ns (estimate)
     - -
     - -
     - -
     - ``cwe_top_clock.rst``
   * - lane rebuild from a clean checkout
     - lane
     - ``fa3f8b3``
     - GDS, views, whole sign-off (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.0067 (FF)
     - 0 (26.51%)
     - 0 (36 of 168 windows drawn)
     - 16,275 die (outline before the freeze), 4,963 cells
     - ``cwe_lane_route.rst``
   * - scripted ECO, trial on the lane
     - lane
     - ``6512cc3``
     - ECO, final report, GDS
     - +0.143
     - 0
     - +0.014 (FF), from -0.0055 planted
     - -
     - 0 (route)
     - -
     - ``eco.rst``
   * - top, raised clock target
     - top
     - ``1351a5d``
     - global route with repair
     - -0.171 (``scan_out[6]``, which mode func also times, ``cwe_top_scan_paths.rst``)
     - -0.81
     - -0.0054 (estimate)
     - 0 (14.82%)
     - -
     - on the lane outline before the freeze
     - ``cwe_top_clock.rst``
   * - top, RTL comparison on the synthesis names
     - top
     - ``1351a5d``
     - global route (``rtl`` check only)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``cwe_top_rtl.rst``
   * - top, scan paths in the flow and in sign-off
     - top
     - ``55ae254``
     - tree (constraints read in a scratch session)
     - -0.037 (``scan_out[6]``, also in mode func)
     - -0.229
     - +0.0054
     - -
     - -
     - -
     - ``cwe_top_scan_paths.rst``
   * - top, static IR drop of the grid (own estimate)
     - top
     - ``1351a5d`` layout, grid of ``6fe20e4``
     - global route
     - -
     - -
     - -
     - -
     - -
     - VDD 1.71%, VSS 1.77% (4.55% and 3.63% before)
     - ``cwe_top_ir.rst``
   * - top, clock trunk trials 1 to 8
     - top
     - ``d292377`` on the placement of ``1351a5d``
     - tree with repair (trial 6)
     - -0.035 (``scan_out[14]``)
     - -1.15
     - +0.010 (1,557 hold cells)
     - -
     - -
     - mean insertion 629 ps at SS (935 before)
     - ``cwe_top_trunk.rst``
   * - top on the frozen lane, clock trunk
     - top
     - ``9933987``, global route step of ``e3957c7``
     - global route with repair
     - -0.081 (``u_egress.u_port.count[1]``, 11 endpoints); -0.012 after the tree
     - -1.30
     - +0.010 (1,096 hold cells after the tree, 502 at global route)
     - 0 (14.39%)
     - -
     - mean insertion 619 ps (tree) and 695 ps (global route) at SS
     - ``cwe_top_trunk.rst``
   * - lane, frozen outline; with slew margin
     - lane
     - build before ``32b91e0``; ``32b91e0``
     - sign-off
     - +0.097; +0.089
     - 0
     - +0.0033; +0.0003
     - 0
     - 0 judged
     - 20 slew pins at SS; 5 at FF by 0.5 ps
     - ``cwe_lane_route.rst``
   * - lane with the fanout limit
     - lane
     - ``96b3302``
     - sign-off (SIGNOFF PASS)
     - +0.0876
     - 0
     - +0.0051
     - 0
     - 0 judged
     - 5,003.8 (cells), 16,200 (die)
     - ``cwe_lane_route.rst``
   * - top rebuild with the chain tails
     - top
     - ``ab4e5e0`` (placement), ``90ff3da`` (tree), ``6b89a78`` (global route)
     - detailed route (0 violations); extracted: setup -0.1085 at SS (75 endpoints), hold -0.048 at SS, 384 slew pins; ECO not finished
     - -0.045 (``u_egress.u_port.read_pointer[3][1]``, 7 endpoints) at global route; -0.005 after the tree
     - -1.25
     - +0.010 (1,187 hold cells after the tree, 323 more at global route)
     - 0 (14.28%)
     - 0 route markers
     - mean insertion 617 ps (tree) and 676 ps (global route) at SS
     - ``cwe_top_trunk.rst``, ``cwe_top_closure.rst``
   * - lane rebuilt from synthesis
     - lane
     - ``4931010``
     - sign-off (SIGNOFF PASS), same figures as ``96b3302``
     - +0.0876
     - 0
     - +0.0051
     - 0
     - 0 judged
     - 5,003.8 (cells), 16,200 (die)
     - ``cwe_top_closure.rst``
   * - top closure build (egress read pointer retimed, 20 ps and 20% margins)
     - top
     - ``4931010`` (to the tree), ``29571b3`` (global and detailed route), ``6612917`` (ECO)
     - ECO on the routed database, extracted; sign-off: SIGNOFF FAIL, 15 checks pass
     - -0.1138 after the ECO (ingress ``position[5]``); -0.1087 routed before it; -0.052 at global route
     - -1.960 after the ECO
     - +0.0006 at SS, +0.0079 at FF after the ECO (25 ECO hold cells)
     - 0 (14.23%)
     - 0 route markers after the route and after the ECO
     - mean insertion 615 ps (tree) and 712 ps (global route) at SS
     - ``cwe_top_closure.rst``
   * - top bounded-wire build (100 um a driver, shift hold in the flow, ECO clock repairs)
     - top
     - ``5be63fe`` (to the route), ``263d204`` to ``f4d4b31`` (ECO)
     - routed and extracted; ECO stopped three times with DRT-1231 (retry pattern fixed in ``f4d4b31``)
     - -0.045 routed before the ECO (flat: -0.078); +0.0202 at global route
     - -1.318 routed before the ECO
     - -0.0614 at SS, -0.0314 at FF before the ECO (1,131 tree and 78 global route hold cells)
     - 0 (14.51%)
     - 0 route markers (58 min at 14 threads)
     - 4,650 (top cells placed); mean insertion 591 ps (tree), 646 ps (global route), 551 ps (routed) at SS
     - ``cwe_top_closure.rst``
   * - lane hand-off views and reports
     - lane
     - ``4931010`` (database), ``263d204`` (views)
     - hand-off
     - +0.0876
     - 0
     - +0.0051
     - -
     - -
     - -
     - ``cwe_lane_reports.rst``
   * - lane rebuilt from a clean checkout
     - lane
     - ``422ee41``
     - sign-off (SIGNOFF PASS, 29 checks, not recorded), same figures as ``4931010``
     - +0.0876
     - 0
     - +0.0051
     - 0
     - 0 judged
     - 5,003.8 (cells), 16,200 (die)
     - ``cwe_top_crossings.rst``
   * - top rebuilt from a clean checkout with the crossing nets
     - top
     - ``ea34b4a``
     - routed and extracted; 2 slew pins before the ECO (21 on the bounded-wire build)
     - -0.0448 routed before the ECO; +0.0201 at global route; -0.0543 at placement
     - -1.031 routed before the ECO
     - -0.0559 at SS, -0.0266 at FF before the ECO (1,123 tree and 169 global route hold cells)
     - 0 (15.31%)
     - 0 route markers (56 min at 12 threads)
     - 4,700 (top cells placed); mean insertion 592 ps (tree), 641 ps (global route) at SS
     - ``cwe_top_crossings.rst``
   * - lane rebuilt from a clean checkout at the egress mend
     - lane
     - ``ade11aa``
     - sign-off (``make signoff-lane``, SIGNOFF PASS, 29 checks, not recorded), same figures as ``4931010``; hand-off again at ``d2eb29d``
     - +0.0876
     - 0
     - +0.0051
     - 0
     - 0 judged
     - 5,003.8 (cells), 16,200 (die)
     - ``cwe_top_egress_build.rst``
   * - top rebuilt from synthesis with the egress mend
     - top
     - ``ade11aa``
     - routed and extracted; 5 slew pins before the ECO
     - -0.0463 routed before the ECO; +0.0201 at global route; -0.1174 at placement
     - -0.502 routed before the ECO
     - -0.0453 at SS, -0.0185 at FF before the ECO (917 tree and 179 global route hold cells)
     - 0 (15.11%)
     - 0 route markers (65 min at 12 threads)
     - 4,779 (top cells placed); mean insertion 598 ps (tree), 647 ps (global route) at SS
     - ``cwe_top_egress_build.rst``
   * - top ECO, first pass (``eco``)
     - top
     - ``3a0e519``
     - routed, extracted, GDS; 152 port delay, 83 repair and 220 hold buffers
     - +0.0082
     - 0
     - +0.0010 at FF, +0.0180 at SS
     - 0 (no congestion reported)
     - 423 markers in the router's own report
     - 5,384.4 (top cells, sign-off)
     - ``cwe_top_egress_build.rst``
   * - top reroute around the markers (``eco_route``)
     - top
     - ``30ec287``
     - stopped after the first pass of detailed route
     - -
     - -
     - -
     - -
     - 16,453 after the first pass
     - -
     - ``cwe_top_egress_build.rst``
   * - top whole sign-off on the ``eco`` database
     - top
     - ``3a0e519``
     - SIGNOFF FAIL, 28 checks pass, electrical fails only on a stale pending row (recorded)
     - +0.0082
     - 0
     - +0.0010
     - -
     - 0 (drc and routing pass)
     - 5,384.4 (top cells)
     - ``cwe_top_egress_build.rst``
   * - flat timing and hand-off on the ``eco`` database
     - both
     - ``d2eb29d``
     - ``make check-flat-timing``, ``make handoff reports``
     - +0.0082 (flat)
     - 0
     - +0.0003 at FF (flat)
     - -
     - -
     - -
     - ``cwe_top_egress_build.rst``, ``cwe_top_reports.rst``
   * - top release sign-off on the ``eco`` database
     - top
     - ``53702a2``
     - SIGNOFF PASS with ``--release``, 30 checks
     - +0.0082
     - 0
     - +0.0010
     - -
     - 0 (drc, lvs and routing pass; no router marker)
     - 5,384.4 (top cells)
     - ``cwe_top_egress_build.rst``
   * - project checks on both signed databases
     - both
     - ``8a9c273``
     - ``make checks``, all 9 pass (top floorplan check mended for the clock trunk's channel buffers)
     - +0.0082 (flat)
     - 0
     - +0.0003 at FF (flat)
     - -
     - -
     - top 9.3% SLVT
     - ``cwe_top_egress_build.rst``
   * - lane at the RTL of the loads under the drain
     - lane
     - ``26a45d8``
     - final report
     - +0.1232
     - 0
     - -0.0035 at FF
     - -
     - -
     - -
     - ``literal_runs.rst``
   * - lane with 15 ps more hold margin at the macros' write pins
     - lane
     - ``4a52aa5``
     - final report (functional constraints)
     - +0.093
     - 0
     - +0.011 at FF
     - -
     - -
     - 5,016.6 (39,980 cells)
     - ``literal_runs.rst``
   * - top placement on that first lane's views, 3 threads
     - top
     - ``26a45d8``
     - global and detailed placement
     - -0.2998 (ideal clocks)
     - -21.79
     - +0.0109 (ideal clocks)
     - -
     - -
     - 26,184 top cells
     - ``literal_runs.rst``
   * - lane rebuilt from an empty build folder at the RTL of ``becbe2c``, and its sign-off
     - lane
     - ``6b6e53b``
     - ``make lane-final lane-views``, ``signoff run --record``: SIGNOFF PASS, 28 checks
     - +0.1658
     - 0
     - +0.0102 at FF
     - -
     - 0 (drc, lvs and routing pass)
     - 5,011.1 (39,912 cells)
     - ``literal_runs.rst``
   * - top at the RTL of ``becbe2c``, built in ``make signoff`` from an empty build folder
     - top
     - ``6b6e53b``
     - detailed route and final report (before the ECO)
     - -0.0649
     - -1.669
     - -0.0635 at SS (ring inputs), -0.0160 at FF
     - 0
     - 0 (router), 644,264 um
     - -
     - ``literal_runs.rst``
   * - the ECO on that top (``make top-eco``, database ``eco``)
     - top
     - ``6b6e53b``
     - ECO, final report (extracted)
     - +0.0254
     - 0
     - -0.0026 at SS (one scan shift path), +0.0092 at FF
     - -
     - 3,512 router markers in the spine
     - -
     - ``literal_runs.rst``
   * - second ECO pass on that top (``make top-eco-2 TOP_ECO2_SETUP_MARGIN=20``, ``eco2``)
     - top
     - ``bdf336d``
     - ECO, final report (extracted)
     - +0.0246
     - 0
     - -0.0026 at SS (the same scan shift path), +0.0093 at FF
     - -
     - 0 (router)
     - -
     - ``literal_runs.rst``
   * - top sign-off on the first ECO pass (``signoff run signoff/cwe_top.toml -j 12 --record``)
     - top
     - ``bdf336d``
     - SIGNOFF FAIL: 27 pass; slack (one hold path at SS) and clocks (41 clock pins over 60 ps slew at TT)
     - +0.0254
     - 0
     - -0.0026 at SS, +0.0092 at FF
     - -
     - 0 (drc, lvs and routing pass)
     - 5,573.1 (30,482 top cells)
     - ``literal_runs.rst``
   * - second ECO pass with a delay cell and clock leaf splits (``make top-eco-2``, ``eco2``, built again)
     - top
     - ``b026bed``
     - ECO, final report (extracted)
     - +0.0204
     - 0
     - +0.0148 at SS, +0.0017 at FF
     - -
     - 0 (router)
     - -
     - ``literal_runs.rst``
   * - top sign-off on that pass (``signoff run signoff/cwe_top.toml -j 12 --record``)
     - top
     - ``b026bed``
     - SIGNOFF PASS, 29 checks; clock slew 48.6 ps at TT
     - +0.0204
     - 0
     - +0.0017 at FF
     - -
     - 0 (drc, lvs and routing pass), 645,175 um
     - 5,578.7 (30,523 top cells)
     - ``literal_runs.rst``
   * - flat timing on that pass (``scripts/run_checks.sh``, 3 threads)
     - both
     - ``b026bed``
     - ``check-flat-timing`` fails (func hold at FF); floorplan, scan, SLVT and memory pass
     - +0.0204 (flat)
     - 0
     - -0.0022 at FF (flat)
     - -
     - -
     - -
     - ``literal_runs.rst``
   * - third ECO pass, delay cells on pins under 8 ps of hold (``make top-eco-3``, ``eco3``)
     - top
     - ``d5ca49b``
     - ECO, final report (extracted); ``check-flat-timing``, floorplan, scan, SLVT and memory pass
     - +0.0204
     - 0
     - +0.0150 at SS, +0.0093 at FF; flat +0.0069 at FF
     - -
     - 0 (router)
     - -
     - ``literal_runs.rst``
   * - top sign-off on the third pass (``signoff run signoff/cwe_top.toml -j 12 --record``)
     - top
     - ``d5ca49b``
     - SIGNOFF PASS, 29 checks; clock slew 48.6 ps at TT, port skew 56.5 ps at FF of 58.8
     - +0.0204
     - 0
     - +0.0093 at FF
     - -
     - 0 (drc, lvs and routing pass), 645,199 um
     - 5,580.4 (30,546 top cells)
     - ``literal_runs.rst``
   * - literal-run streams of varied length (``make check-egress-workloads``, 56 runs, and 48 further sets; 32 runs with seven lanes)
     - top
     - ``532716f``
     - RTL: every block within 4,633 cycles in its lane (before: 5,107)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``literal_streams.rst``
   * - lane with the 32-entry FIFO, outline at 52% (``make lane-final lane-views``)
     - lane
     - ``0b142ec``
     - sign-off fails clock slew at TT (94.2 ps)
     - +0.088
     - 0
     - +0.010 at FF
     - -
     - 0
     - 18,057.5 (146.988 x 122.850)
     - ``literal_streams.rst``
   * - lane, leaf buffers moved to their registers (``make lane-final lane-views``)
     - lane
     - ``7bc458e``
     - sign-off fails clock slew at TT (98.4 ps, 14 pins)
     - +0.086
     - 0
     - +0.009 at FF
     - -
     - 0
     - 18,057.5
     - ``literal_streams.rst``
   * - lane, leaf buffers judged by their farthest register (``make lane-final lane-views``)
     - lane
     - ``c8d6363``
     - sign-off: 27 checks pass, only the listed die area goal open; clock slew 18.1 ps at TT
     - +0.086
     - 0
     - +0.010 at FF
     - -
     - 0
     - 18,057.5
     - ``literal_streams.rst``
   * - top on the third lane pass's views (``make top-eco``, five tries at the global route stage)
     - top
     - ``d27f0b5`` to ``3998272``
     - global route, passed at the fifth try (port mean 653.5 ps at SS after the tree, 712.1 ps at global route)
     - +0.0204
     - -
     - +0.0100
     - 0 (earlier tries: 1 to 2 in 6 cells; 2)
     - -
     - 195,682 die
     - ``literal_streams.rst``
   * - top trial on the first lane views (``make top-eco``, stopped in detailed routing)
     - top
     - ``0b142ec``
     - global route
     - +0.0201
     - -
     - +0.0100
     - 0
     - -
     - 195,682 die (635.952 x 307.700)
     - ``literal_streams.rst``
