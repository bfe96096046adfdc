Literal-run streams: loads under the drain
==========================================

The egress change of ``ade11aa`` gave lanes still scanning one egress turn after every
eleven drain beats. That mended the alternating dense stream, but not a stream in which
blocks without a match alternate with blocks whose scans close long literal runs: bytes 0 to
999, 1,300 to 2,299 and 2,600 to 3,599 random, with word text between and after them (case
set ``literal_runs``, made by ``tests/cases/top/generate_literal_runs.py``). When such a run
closes, its 1,000 literals leave the lane as 63 beats, and the text behind it closes a
sequence every few positions. With a drain holding eleven of every twelve egress beats, the
lane's emitter FIFO filled, its front stopped for most of the drain, and a literal-run block
took up to 4,906 cycles in its lane.

Cause
-----

The arbiter could not be tuned out of this. A block without a match had only about 40
cycles to spare (260 of load, 4,107 of scan and 293 of drain, against 4,700), so its drain
could give away at most about 40 beats, while a run of 63 beats that meets a drain needs
most of them. Either the drain or the literal-run block went over the bound.

Fix
---

The drain no longer has to be short, because the next block now loads under it (commit
``26a45d8``). The emitter reads literals in rising address order, so every history word
below its literal pointer has been read for the last time once the scan has ended. In the
drain the lane raises ``in_ready`` while nine more beats fit below that point, takes every
beat that arrives, and writes only the two macros of each copy that a beat needs, so the
literal reads go on beside the load. The top takes a block's further beats only on its
lane's registered ``in_ready``, and dispatch prefers idle lanes that are not draining. A block
without a match now costs its lane about 4,380 cycles, and the egress lets draining and
scanning lanes take turns by class. The specification (Lane, Cycle budget, Ingress, Egress)
and the interface (Lane partition) give the rules.

The lane bench's new run with a sender that samples ``in_ready`` six edges ahead found the
first margin of eight beats one short: a load beat reached the word of the read point, and
the lane's assertion stopped the run. The count of beats written lags the next beat by two,
not one. Nine beats cover the six edges, and the top samples three edges ahead.

Results
-------

``make check-egress-workloads`` (``scripts/egress_workloads.sh``) builds the top bench with a
lane monitor bound into the top, and runs six streams of 40 blocks for each pattern and lane
count. Longest time of one block in its lane, from its start to the start of the lane's next
block, over the six streams:

.. list-table::
   :header-rows: 1

   * - lanes
     - blocks without a match
     - RTL of ``d458606``
     - RTL of ``26a45d8``
   * - 8
     - one in two
     - 4,860 to 4,956, every stream over 4,700
     - 4,475 to 4,637
   * - 8
     - one in four
     - 4,662 to 4,700
     - 4,527 to 4,590
   * - 6
     - one in two
     - 4,656 to 4,754, three streams over
     - 4,491 to 4,566
   * - 6
     - one in four
     - 4,783 to 4,860, every stream over
     - 4,519 to 4,558

The old column comes from the same script pointed at the old RTL, the new one from
``make check-egress-workloads`` at ``b958eed``. ``make check-egress-workloads-bad`` runs the
old RTL on one stream and expects the failure (longest 4,906, 19 blocks over 4,700).

Bench figures (steady-state cycles per block):

.. list-table::
   :header-rows: 1

   * - run
     - ``d458606``
     - ``b958eed``
   * - lane workload, random, dictionary
     - 4,434, 4,626, 4,370
     - 4,369, 4,378, 4,365
   * - top workload, random, dictionary
     - 4,659, 4,636, 4,378
     - 4,396, 4,383, 4,369
   * - top alternating and literal-run phases of ``arbiter``
     - 4,659, not run
     - 4,446, 4,500

The lane bench has twelve runs (15 of 15 items pass), coverage 99.73% of lines and 99.71% of
branches, mutants 28 of 30 and 16 of 20, the same survivors as before. The top bench has
twelve runs (17 of 17 items pass), coverage 99.77% and 99.50%, mutants 30 of 30 and 18 of 20.

Layout
------

The lane was laid out at ``26a45d8`` (``make lane-final lane-views``, 8 threads). Its final
report gave setup +123.2 ps at SS but hold -3.5 ps at FF, on copy 0 macro 2's write data::

   u_load.load_data[33] -> u_history.g_copy[0].g_macro[2].u_bank.u_macro/wd_in[33]
   clock at the register 0.113 ns, at the macro 0.156 ns, library hold time 0.050 ns
   -0.004   slack (VIOLATED)

Nine endpoints were under 8 ps, all of them the history macros' write pins. The global route's
repair had left every endpoint at 15 ps or more on its estimate, so detailed routing took up to
19 ps from these paths. The flow's SDC now gives the history macros' clock pins 23 ps of hold
uncertainty (8 ps of the clock's and 15 more), which makes repair work to 15 ps more on these
paths and nowhere else (``4a52aa5``). Sign-off reads its own SDC. The rebuild's final report,
with the functional constraints, gives setup +93 ps at SS and hold +11 ps at FF, with 39,980
cells (5,016.6 um2).

The lane was built again from ``becbe2c``, whose RTL text differs, in an empty build folder
(``make lane-final lane-views``, 8 threads, 43 minutes, run from ``6b6e53b``). Its final report
under the functional constraints gives setup +165.8 ps at SS and hold +10.2 ps at FF, with
39,912 cells (5,011.1 um2, 7.4% SLVT). ``signoff run signoff/cwe_lane.toml -j 3 --record`` on it
gives SIGNOFF PASS (28 checks; frozen, antenna, rebuilt, levels and faults not applicable,
record written): setup +165.8 ps at SS (``u_front.position[4]`` to ``u_front.s1_bucket[5]``),
hold +10.2 ps at FF, port registers within 13.1 ps of the mean (limit 58.8), worst slew
240.6 ps of 320, IR 0.91% VDD and 0.80% VSS, 61.5 mW on the workload at TT, routing 0
violations, drc and lvs pass. The first sign-off run in ``make signoff`` failed only its record
check, since ``runs/signoff.csv`` still held the figures of the lane of ``ade11aa`` (setup
+87.6 ps); the run with ``--record`` wrote the new ones.

A placement of the top at 3 threads on that first lane's views showed setup -299.8 ps before
the clock tree (-117.4 ps at the same stage of the signed top). The worst path runs from an
egress lane's ``hold_valid`` through a chain of 15 slew buffers (about 510 ps) into the format
stage. Most of that path's delay is the chain that placement's repair left on one net, not
the arbiter's logic, which has the depth of the old one. Whether the build at the pinned 12
threads gets the same chain is seen at its placement.

The top was then built on the new lane's views inside ``make signoff NUM_CORES=11`` (run from
``6b6e53b`` in an empty build folder, 12 layout threads), which also ran the lane's sign-off
beside it. At the pinned 12 threads placement did not make that chain. Its stages:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement (``make top-report``)
     - setup -169.4 ps at SS with ideal clocks, worst ``u_ingress.u_port.count[1]`` and the
       ingress port's clock gate enables; hold +10.9 ps; 25,397 top cells, 7.9% SLVT
   * - clock tree and its repair
     - setup from -320.1 to -1.8 ps (92 cells resized, 63 buffers), 1,177 hold buffers; port
       registers within 27.3 ps of the mean (622.2 ps) at SS, 46.1 ps at FF
   * - global route and its repair
     - no overflow (15.71% usage), setup +8.3 ps against the 20 ps margin (4 endpoints inside
       it), 261 hold buffers; the taps read 662.8 to 772.9 ps at SS, column 2 latest, and the
       tap balance lifted the others to it (mean at the port registers 774.7 ps, one register
       69.9 ps late, which no tap delay moves)
   * - detailed route
     - 0 violations, 644,264 um, 85 minutes
   * - extracted, before the ECO
     - setup -64.9 ps at SS (``u_egress.u_format.stage1_data[39]``), hold -63.5 ps at SS on the
       ring node's input registers (``ring_in`` against a ring tree of about 794 ps), -16.0 ps
       at FF
   * - ECO (``make top-eco``, database ``eco``)
     - port registers at SS: mean 660.5 ps, worst 47.1 ps off, 21 delay buffers; 2 nets of 17
       slew misses on the upper layers; 25 setup buffers, 141 cells resized; 378 cells new,
       resized or moved; one DRT-1231 stop, retried after destroying the wires of 305 nets
   * - ECO's detailed route
     - 3,512 markers in the router's own report after its 64 passes (1,866 shorts, 1,148
       end-of-line keep-outs, 250 spacing), all in the spine's rows (y 135 to 162 um); it stood
       at 3,512 from about its tenth pass
   * - ECO's final report (extracted)
     - setup +25.4 ps at SS, +211.3 ps at FF; hold -2.6 ps at SS on one endpoint,
       ``u_ingress.u_port.pin_ref_tag[15]`` SI (a scan shift path, which the flow's SDC times
       with ``scan_en`` free), next worst +10.1 ps; hold +9.2 ps at FF

The markers of the ECO's route need not be wires of the database. The first of them, a short
between ``g_lane[0].u_queue.push_ref_tag[10]`` and ``[17]`` on M2 at y = 161.640 um, lies on
the wire of ``[17]`` (M2 at y = 161.649 um from x = 55.773 to 97.389 um), while the final DEF
routes ``[10]`` on M2 at y = 161.541 and 161.775 um there, three and four tracks away. The
earlier ECO of ``ade11aa`` ended with 423 such markers after its DRT-1231 retry, and sign-off's
routing check, which runs the router's checker afresh, found none of them. Whether that holds
here is read from the top's sign-off run.

The placement picture (``runs/cwe_top_place.png``) shows the spine's cells packed around its
middle and right half, under column 2's clock tap, which drives the most registers (969 and
2,632 behind gates). On the global route's parasitics that tap came out about 100 ps after
the others, against about 40 ps in earlier builds, and the tap balance lifts every tap to the
latest, so the tree's mean at the port registers read 774.7 ps there. The extracted ECO
database reads 660.5 ps, 10.5 ps over the specification's target of 600 ps allowed to rise by
50 (Clocking); the signed top of ``ade11aa`` read 571.8 ps.

The project's checks ran beside the top's sign-off in ``make signoff`` on the ``eco``
database (``build/signoff/logs``): lane and top floorplans, four-state, latency, SLVT (top
8.2%), memory, bumps and the literal-run streams (longest lane time 4,637 cycles) pass. Two
failed:

- ``check-flat-timing``: func setup +25.4 ps at SS, hold -2.6 ps at SS on the same scan input,
  ``u_ingress.u_port.pin_ref_tag[15]`` SI, which OpenSTA times with ``scan_en`` held at 0 as
  well; hold +6.9 ps at FF; shift hold -2.6 ps at SS and +7.9 ps at FF.
- ``check-scan``: the top's shift view stopped with ODB-0372, since its netlist copy removes a
  cell on net ``_17791_``, which the ECO left out of its repair (RSZ-0074) with a dont_touch
  mark that the database keeps. The copy now drops those marks (``bdf336d``); the check then
  passed: 16 chains of 46,492 flops, 8,750 shift cycles, and the lane's 2 chains.

The top's own sign-off in ``make signoff`` was stopped as it started and run again with
``--record`` (``signoff run signoff/cwe_top.toml -j 12 --record``), so that the new layout's
figures are written. It ended after 8,190 s with SIGNOFF FAIL: 27 checks passed, slack and
clocks failed (frozen, antenna, rebuilt, faults and record not applicable). Its routing check,
which runs the router's checker afresh, passes, so the 3,512 markers of the ECO's own route are
not in the database; drc, lvs, ir (1.83% VDD), power (507.7 mW), electrical and the function
checks pass. It failed on:

- slack: hold -2.634 ps at SS in func and shift, on the path above
  (``u_egress.u_port.last_shown`` QN to ``u_ingress.u_port.pin_ref_tag[15]`` SI), 1 endpoint;
  setup +25.4 ps at SS, hold +9.2 ps at FF and +15.0 ps at TT.
- clocks: clock slew at TT 150.2 ps at ``u_egress.u_port.read_pointer[5][0]`` CLK, 41 of 6,436
  clock pins over the 60 ps limit, in both modes. Port registers are within 47.2 ps of the
  mean at SS (limit 58.8), 33.6 ps at TT and 44.1 ps at FF.

The figures that this run wrote to ``runs/signoff.csv`` were not kept, since the file holds
the figures of signed databases.

A second ECO pass on the ``eco`` database, for the one hold path, ran beside it (``make
top-eco-2 TOP_ECO2_SETUP_MARGIN=20``, since setup was +25.4 ps and the pass's stock 60 ps margin
would reopen every path between 25 and 60 ps). Its hold repair read that endpoint at -2.634 ps
and ended at +10.0 ps on its estimate with 12 hold buffers; 22 nets were left out of its
design repair for RSZ-0074, 24 cells were new, resized or moved, and its detailed route of 328
nets ended with 0 violations. Its final report (extracted) reads setup +24.6 ps at SS, hold
-2.6 ps at SS on the same endpoint, and hold +9.3 ps at FF: the pass did not mend the path.
Read on its database with its SPEF (OpenSTA, flow SDC, SS)::

  launch  u_egress.u_port.last_shown       clock 665.4 ps (tap north east, last leaf buffer
          wire15530, which the first pass moved 124.5 um to this one register)
          QN -> _00251_ -> u_ingress.u_port.pin_ref_tag[15] SI, 75.8 ps, no buffer on it
  capture u_ingress.u_port.pin_ref_tag[15]   clock 763.4 ps (tap north west, five tap delay
          buffers and four leaf delay buffers)
  reconvergence pessimism -35.5 ps, hold time 7.9 ps, uncertainty 8 ps: slack -2.6 ps

This is a scan chain's hop from the egress port's register to the ingress port's, between the
two halves of the north strip's tree, whose paths part at the trunk's middle, so that 5% OCV
counts on most of both. The hold buffers that the repair put in are not on this path in the
final netlist: that pass's netlist lacks ``hold19293`` and ``net19292`` between the numbers it
holds, so the repair put a buffer there and took it back, and then read the path at +10.0 ps on
the global route estimate of the net it had touched.

Second pass with delay cells and leaf splits
--------------------------------------------

The second pass (``make top-eco-2``, database ``eco2``, with the scripts of ``b026bed``, on
the first pass's database, 12 threads) now does two things before any other change, on the
extracted timing it starts from (``flow/top/eco_clock_hold.tcl``):

- Delay cells: each register data pin under 5 ps of hold slack gets ``HB1xp67`` cells beside
  it, one at a time, until it reads 20 ps, where its setup slack is over 100 ps. One pin was
  under 5 ps, ``u_ingress.u_port.pin_ref_tag[15]`` SI; one cell took it from -2.6 to 52.8 ps
  on the session's estimate.
- Clock leaf splits: each register clock pin over 55 ps of slew at SS marks its leaf net. On
  the first pass's database at TT the 41 pins over 60 ps sat on 8 leaf nets whose registers
  stand in a line 27 to 113 um from their driver (extracted, OpenSTA, the pass's SPEF; SS
  slew is 1.01 to 1.09 times TT on each of them, so 55 ps at SS is about 51 ps at TT). On a
  marked net the registers within 30 um of the driver stay, and the others are grouped along
  the longer side of their box, each group at most 30 um in half-perimeter. Each group gets a
  copy of the driver at its centroid, fed from the driver's input, so the registers keep their
  number of tree levels; where no register stays near the driver, the driver moves to the
  nearest group. 61 pins over 55 ps at SS (worst 153.6 ps) on 9 nets: 8 split (7 drivers
  moved 39.9 to 113.4 um, 6 copies), and one net of the north-east tap, whose 3 registers all
  lie within 30 um of its driver, kept.

A first version put a buffer below the driver for each group instead. Its port balance read a
port register 69.9 ps from the mean at SS on the estimate (at most 58.8), since the port
registers on ``clkbuf_1_1_1_clock_tap_north_east_clock`` gained a level, and that run was
stopped before its repair. With copies the port balance read 64.3 ps for the earliest register
and gave it two delay buffers.

The rest of the pass is as before: 22 nets left out of the design repair for RSZ-0074, setup
repair at a 20 ps margin, hold repair of 25 endpoints under 10 ps with 12 hold buffers, 53 new,
resized or moved cells, the wires of 492 nets routed again; the detailed route went from
3,483 markers after its first pass to 0. Its final report (extracted): setup +20.4 ps at SS and
+214.0 ps at FF, hold +14.8 ps at SS and +1.7 ps at FF. A read of the routed database at TT
with its SPEF (OpenSTA, functional SDC) finds no register clock pin over 55 ps of slew.

``signoff run signoff/cwe_top.toml -j 12 --record`` on ``eco2`` (7,463 s, beside the third
pass) gives SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not
applicable). Setup +20.4 ps at SS (``u_core_reset_sync.reset_out_n`` to
``u_egress.u_port.read_pointer[0][0]`` D), hold +14.8 ps at SS, +10.7 ps at TT and +1.7 ps at
FF (``g_lane[5].u_queue.next_ref_tag[0]`` to ``u_egress.g_lane[0].u_lane.hold_last`` SI); clock
slew 48.6 ps at TT (``u_egress.u_port.read_pointer[7][0]``, limit 60); port registers within
49.9 ps of the mean at SS (660.5 ps), 53.3 ps at TT and 56.5 ps at FF (limit 58.8); worst slew
268.3 ps of 320; IR 1.83% VDD and 1.71% VSS; 507.7 mW at TT on the workload; 0 routing
violations, drc and lvs pass; 30,523 top cells, 5,578.7 um2, 645,175 um of wire. The run wrote
these figures to ``runs/signoff.csv``.

The project's checks on ``eco2`` (``scripts/run_checks.sh``, 3 threads): top floorplan, scan
(16 chains of 46,492 flops, 8,750 shift cycles), SLVT and memory pass. Flat timing fails on one
path, func hold at FF -2.2 ps (setup +20.4 ps and hold +14.8 ps at SS; shift hold +30.7 ps at
SS and +8.1 ps at FF)::

  launch  g_lane[5].u_queue.next_ref_tag[0]       clock 380.8 ps (column 2's gate tap)
          QN -> hold16466 (HB4xp67) -> u_egress.g_lane[0].u_lane.hold_last SI, 75.9 ps
  capture u_egress.g_lane[0].u_lane.hold_last       clock 462.7 ps (column 1's gate tap, ICG,
          then clkbuf_4_14_0_u_egress.g_lane[0].u_lane.hold_clk, which the split moved
          63.3 um to its registers: 62.6 ps on its input wire and cell)
  reconvergence pessimism -18.8 ps, hold time 7.0 ps, uncertainty 8 ps: slack -2.2 ps

The split took the moved leaf buffer's input wire from its parent 63 um farther, which made
this capture clock later; the pass's hold repair read the path above its 10 ps margin on the
estimate. Flat timing reads the top's own registers with the lanes' netlists on the same trunk,
which takes this path 3.9 ps below the top's final report on the lane views. A third pass
(``make top-eco-3``, database ``eco3``) gives every register data pin under 8 ps of hold slack a
delay cell in the same way.

Third pass
----------

The third pass (``make top-eco-3``, 12 threads, from ``eco2``) found 11 data pins under 8 ps of
hold slack on the extracted timing, all in the egress lanes' capture and hold registers, and gave
them 14 ``HB1xp67`` cells (``hold_last`` SI from +1.7 to +29.5 ps with two). Its hold repair then
took 8 endpoints under 10 ps with 2 buffers on the estimate, 23 cells were new, resized or moved,
and the detailed route of 75 nets ended with 0 markers (742 after its first pass).

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at SS
     - hold at FF
     - flat hold at FF (func, shift)
     - clock pins over 60 ps at TT
   * - ``eco`` (first pass)
     - +25.4 ps
     - -2.6 ps
     - +9.2 ps
     - +6.9 ps, +7.9 ps (hold -2.6 ps at SS)
     - 41
   * - ``eco2`` (delay cell, leaf splits)
     - +20.4 ps
     - +14.8 ps
     - +1.7 ps
     - -2.2 ps, +8.1 ps
     - 0
   * - ``eco3`` (delay cells under 8 ps)
     - +20.4 ps
     - +15.0 ps
     - +9.3 ps
     - +6.9 ps, +8.1 ps
     - 0 (worst 48.6 ps)

Setup and hold are the final reports' (extracted, lane views); flat figures are ``make
check-flat-timing``'s, and the clock pins' slew a read of each database at TT with its SPEF.

``signoff run signoff/cwe_top.toml -j 12 --record`` on ``eco3`` (6,729 s, run from ``d5ca49b``'s
configuration) gives SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not
applicable). Setup +20.4 ps at SS (``u_core_reset_sync.reset_out_n`` to
``u_egress.u_port.read_pointer[0][0]`` D), hold +15.0 ps at SS, +14.9 ps at TT and +9.3 ps at
FF (``u_ingress.u_port.pin_data[83]`` to ``pin_data[99]`` SI, in both modes); clock slew 48.6 ps
at TT; port registers within 50.0 ps of the mean at SS (660.5 ps), 53.3 ps at TT and 56.5 ps at
FF (limit 58.8); worst slew 268.3 ps of 320; IR 1.83% VDD and 1.71% VSS; 507.7 mW at TT; drc,
lvs and routing pass; 30,546 top cells, 5,580.4 um2, 645,199 um of wire; RTL comparison 7 of 7,
equivalence 6 of 6, bench 17 of 17, coverage 99.8% lines and 99.5% branches, mutants 30 of 30
and 18 of 20. Its figures replaced those of ``eco2`` in ``runs/signoff.csv``.

Open points
-----------

- The sign-off bench may not look inside the top, so the lane of each block, the per-lane
  time and the spacing of block starts at the lanes are checked only by the monitor of
  ``make check-egress-workloads``. The bench judges the same rules from the ports: round
  times, the alternation during drains of blocks without a match, and starts at the port.
- No bench run makes a scan start late after a drain, so the bound on the first egress beat
  of such a block is not exercised.
- That no block passes 4,700 cycles is shown for these streams, not proved for any data. A
  block with three long runs that each meet a drain comes closest; the worst seen is 4,637.
- The top's second ECO pass has SIGNOFF PASS at this RTL but fails flat timing by 2.2 ps of
  hold at FF; the third pass, which the flow signs, has SIGNOFF PASS and passes flat timing.
  The three passes have not yet run one after the other inside a whole ``make signoff``.
- The port registers' skew at FF is 56.5 ps of the 58.8 ps limit on ``eco2``, with little
  margin for a further pass that moves the tree.
- ``make check-egress-workloads`` did not build its bench when run as ``make signoff`` runs the
  checks (``MAKE="make NUM_CORES=3"``): Verilator's ``--build`` ran that whole string as its
  make command and exited with 127. The script now gives Verilator plain ``make``
  (``ac4851c``); the same call then passed (longest lane time 4,637 cycles), and
  ``check-egress-workloads-bad`` still fails on ``d458606`` as intended (4,906 cycles, 19 blocks
  over).
