Integration notes
=================

Cardoon-CWE is delivered as one hard block, ``cwe_top``, of 635.952 x 307.700 um in ASAP7 (the
outline of the current RTL; the layout of the RTL before it was 604.848 x 294.740 um). It
holds eight identical ``cwe_lane`` instances in two rows of four, with the top's own logic in a
spine between the rows and in a strip along the north edge. The block abuts the host write
buffer manager along its north edge, which carries every ingress and egress pin, and takes its
clocks, resets, register ring and test controls on the west edge. Signals use M1 to M7, and M8
and M9 carry only the power grid, which is fed from bumps on M9.

Every figure below names the run that made it. Those of the top come from the database of its
ECO pass (``eco``, ``make top-eco`` at commit ``3a0e519``) on the layout of the RTL of commit
``ade11aa``, which sign-off and the hand-off read. Both levels have SIGNOFF PASS on their
databases (the top's from a release run at commit ``53702a2``). They are not yet figures of the
current RTL, whose layout is being built (README).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer and pin size
     - pins
     - order in the file
     - spacing
   * - north
     - M5, 0.024 x 0.5 um
     - 171 ingress, then 155 egress
     - west to east
     - ingress over the west half (1.769 um, x = 0.876 to 301.548 um), egress over the east
       half (1.951 um, x = 303.420 to 603.852 um)
   * - west
     - M4, 0.5 x 0.024 um
     - 57
     - south to north
     - 0.702 um over the 40 um spine (y = 122.700 to 162.012 um)

The positions are those of the routed top, whose floorplan script spaced them so on the locked
outline; the top floorplan check reads them on its database. The north pins follow
the buffer manager's bit order, ingress first, as the Cardoon-CWE specification gives it (Floorplan, Top),
so the buffer manager's own port registers should sit directly above them. The west pins run
from south to north as ``scan_out[0..15]``, ``scan_in[0..15]``, ``scan_en``, ``test_mode``,
``scan_clk``, ``core_rst_n``, ``core_clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
``ring_in_data[0..7]``, ``ring_out_valid`` and ``ring_out_data[0..7]``.

Pin order file
^^^^^^^^^^^^^^

``constraints/cwe_top.pins`` holds the exact order. Each line names one pin as its edge
(``north`` or ``west``), a space and the port name, one bit a line with its index in brackets::

   north ingress_valid
   north ingress_ready
   ...
   west ring_out_data[7]

Lines are read in file order, which is west to east along the north edge and south to north
along the west edge. Blank lines and lines that start with ``#`` are skipped. Every signal port
must be listed exactly once, and every ingress pin must come before the first egress pin.

The file gives only the edge and the order. The floorplan (``flow/top/pins.tcl``, read through
``TOP_PIN_ORDER``) sets layers and positions: north pins on M5 at the top edge of the die, the
ingress pins spread evenly over the west half and the egress pins over the east half, and west
pins on M4 spread evenly over the spine, each snapped to the 48 nm track grid (12 nm offset). It
stops when the file names a port that the top does not have, or when it places fewer or more
pins than the top has. The top floorplan check (``make check-top-floorplan``) reads the same
file, since ``scripts/check_top_floorplan.tcl`` falls back to ``constraints/cwe_top.pins`` when
``CHECK_PINS`` is not set, and no make target sets it. It checks that the file puts exactly the
ingress and egress ports on the north edge, ingress first, that it lists every signal pin, and
that each pin lies on its edge and layer in file order, the west pins within the spine.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - reaches
   * - ``core_clk``
     - west
     - 1.176 ns (850 MHz)
     - ingress, egress, lanes, error counters
   * - ``ring_clk``
     - west
     - 10 ns
     - ring node
   * - ``scan_clk``
     - west
     - 10 ns
     - every flop, with ``test_mode`` high

The three clocks are asynchronous to each other. The port budgets (470 ps for ingress and
egress, 588 ps for ``core_rst_n``, 5 ns for the ring) count from the mean clock arrival at the
block's own registers, not from the clock pin. The buffer manager's registers must therefore be
clocked at that mean arrival, so the chip's clock tree must give them the block's insertion
delay. Any difference comes off the budget of one side. The figures of the routed top are these:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``core_clk`` insertion at the top's registers and lane pins, rising (min to max)
     - 500.0 to 660.3 ps
     - 384.6 to 512.0 ps
     - 319.4 to 427.6 ps
     - ``make reports-top``, ``timing_func_CORNER.txt`` (run record "cwe_top, hand-off reports")
   * - port budget reference, ``core_clk`` (register that ``at_mean_arrival`` chooses)
     - 612.6 ps at ``u_egress.g_lane[3].u_lane.hold_data[43]``
     -
     -
     - the same report
   * - ``core_clk`` mean at the port registers, worst port register off it
     - 571.8 ps, 24.3 ps
     - 440.1 ps, 19.3 ps
     - 365.6 ps, 18.0 ps
     - sign-off's clocks check (run record "cwe_top, layout with the mended egress", Release
       sign-off run)
   * - ``ring_clk`` insertion at its registers, rising
     - 595.4 to 679.3 ps
     -
     -
     - ``timing_func_slow.txt``

The maximum includes a lane's own insertion from its view (228.5 ps at SS). The ring tree is
lengthened at its root to match the core tree, because both run on ``scan_clk`` in shift; in
shift the port registers lie within 66.4 ps of the ``scan_clk`` mean at SS, against a 500 ps bound
(the same check).

Resets
------

The buffer manager must keep these rules for ``core_rst_n`` (Cardoon-CWE interface, Resets):

- While ``core_clk`` runs, ``core_rst_n`` falls and rises synchronously to it, within half a
  cycle (588 ps) of the edge. While ``core_clk`` is stopped it may change at any time.
- At the first ``core_clk`` edge after it asserts ``core_rst_n``, the buffer manager ignores
  ``ingress_ready`` and ``egress_valid``. From the second edge on both are low, and they stay
  low during the reset.
- A core reset loses every block inside the block, and the error counters clear. Blocks that
  have not come back on the egress are not returned.
- The reset is released inside the block two ``core_clk`` cycles after the pin rises. The lanes
  then clear their bucket tables, and the first block is taken 128 to 150 cycles after the
  reset ends. A beat offered earlier is held by the buffer manager as usual (valid high, data
  unchanged) and is accepted once a lane is idle.

For example, if ``core_rst_n`` falls 300 ps after edge ``n``, the buffer manager ignores both
outputs at edge ``n+1`` and sees them low from edge ``n+2``. The gate after their flops pulls
them down as soon as the reset arrives, but that path runs from the west edge to the north pins,
and one cycle leaves only 83 ps between the reset and output budgets. It is therefore timed over
two cycles (Design review, case D4), and the top testbench checks both outputs low at every edge of a
core reset.

``ring_rst_n`` may be asserted at any time and resets only the ring node. A reset of one domain
leaves the other running.

Supply
------

The grid is fed at 78 bumps of each net on M9. Each net's bumps form a 43.2 um square array of
13 columns and 6 rows, as many as fit with their centres 8 um inside the die edge, centred on
the die. The VSS array is offset from the VDD array by (32.4, 21.6) um:

.. list-table::
   :header-rows: 1

   * - net
     - first bump (x, y)
     - last bump (x, y)
   * - VDD
     - (27.024, 28.570) um
     - (545.424, 244.570) um
   * - VSS
     - (59.424, 50.170) um
     - (577.824, 266.170) um

An M9 strap of the net runs north to south through every bump column, and sign-off feeds each
16 um bump pad at five points 4 um apart along that strap. ``signoff/bumps.py`` writes these
feed points into the top's sign-off configuration from the die size, with the same arithmetic
as the floorplan's ``flow/top/bumps.tcl``.

The static IR drop budget is 3% of the supply on each rail, shared out between the levels
because their drops add. Sign-off takes every bump as an ideal supply, so drop in the package
and in the chip's grid above the bumps is not part of this budget. IR analysis counts 1.8 mW
for each single-port and 2.5 mW for each two-port macro.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - latest figure
     - run
   * - lane
     - 1.0%
     - VDD 0.91%, VSS 0.80% (at a macro of way 0)
     - lane sign-off on its rebuild at commit ``ade11aa`` (``make signoff-lane``)
   * - top
     - 2.0%
     - VDD 1.82% (inside lane 7), VSS 1.70% (inside lane 4)
     - top release sign-off run (run record "cwe_top, layout with the mended egress")

The project's own estimate (``make reports-top``, every cell at a toggle rate of 0.1) reads 1.82%
VDD and 1.74% VSS at the same two lanes (run record "cwe_top, hand-off reports").

Power
-----

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - run
   * - one lane
     - 61.3 mW, of which 48.2 mW in its macros
     - lane sign-off on the lane testbench's workload (rebuild at commit ``ade11aa``)
   * - whole block, eight lanes
     - 504.2 mW
     - top release sign-off run on the top testbench's workload
   * - top's own logic
     - about 13.5 mW
     - the difference, with each lane at the 61.34 mW of its own run, as sign-off counts it

The workload sends 32 blocks of mixed data with the ingress always offered and the egress always
ready, and the top takes 4,396 cycles a block in each lane (top testbench at commit ``b958eed``,
run record "Literal-run streams: loads under the drain"). The power figures above come from
the layout of the RTL of ``ade11aa``, whose lanes took 4,659 cycles a block. At 504.2 mW
and 4,659 cycles a block that is about 0.35 uJ for each 4 KB block. The SRAM views of the kit
are typical only, so every figure that rests on them, power and IR drop included, is an
estimate.

Lane views
----------

The top places the lane by its abstract and times it by one Liberty view for each corner.
``make lane-views`` writes both from the lane's final database (or, with
``LANE_VIEW_STAGE=4_cts``, an early set from its built tree):

- The abstract (``write_abstract_lef -bloat_occupied_layers``) has every signal pin on the north
  edge on M5, blocks M1 to M6, and has the lane's M6 straps as its supply pins. Row 1 is flipped
  (MX) and row 2 placed in R0, so that both pin edges face the spine. The top keeps its cell
  rows 2 um clear of each lane, and its M7 straps connect down to the lane's M6 supply pins.
- Each Liberty view (``write_timing_model``) is written in a session of its own with only that
  corner's libraries loaded. With several corners loaded, every view would take the slow
  corner's clock-to-output.
- The views are written from ``constraints/cwe_lane.views.sdc``, which has the clock on
  ``core_clk``, zero input and output delays at that clock, and no driving cell, uncertainty or
  derate. ``write_timing_model`` would count a driving cell on the clock port into every arc
  (25 ps on ASAP7), and the top applies uncertainty and OCV to the lane's arcs itself.
  ``test_mode`` and ``scan_en`` are held low there, so the views carry no arcs on them.

The views carry the lane's own clock insertion. In the current views, from the signed lane (build
of commit ``4931010``), the clock tree path from the lane's ``core_clk`` pin is 169.0 to 228.5 ps
at SS and 100.0 to 141.5 ps at FF (rising edge), and the top's tree balances each lane pin
against it. Timing at
the top by these views leaves out the paths inside a lane, so ``make check-flat-timing`` times
both levels flat from their netlists and parasitics.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases into
``build/handoff/cwe_lane`` and ``build/handoff/cwe_top``, and ``make reports`` writes the timing and
IR reports into ``build/reports``. ``handoff-lane``, ``handoff-top``, ``reports-lane`` and
``reports-top`` run one level alone. No target builds a database, and each stops at the first
input that is missing, so the top's half waits for ``make top-eco``. At the top the database is
that of the ECO's pass (the ``eco`` variant), which sign-off also reads. Where that pass's final
report has not left the netlist and parasitics, ``make top-signed-netlist`` writes them from its
database.

.. list-table::
   :header-rows: 1

   * - view
     - file (``cwe_top``, and likewise ``cwe_lane``)
     - made from
   * - layout
     - ``cwe_top.gds``
     - ``6_final.gds``, which at the top has the lanes merged
   * - abstract
     - ``cwe_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - timing
     - ``cwe_top_slow.lib``, ``cwe_top_typical.lib``, ``cwe_top_fast.lib``
     - ``write_timing_model`` on ``6_final.odb`` and ``6_final.spef``, one OpenROAD session a corner
       with only that corner's libraries, from ``constraints/cwe_top.views.sdc``
   * - netlist
     - ``cwe_top.v``
     - ``6_final.v``
   * - parasitics
     - ``cwe_top_slow.spef``, ``cwe_top_typical.spef``, ``cwe_top_fast.spef``
     - copies of ``6_final.spef``
   * - constraints
     - ``cwe_top.func.sdc``, ``cwe_top.shift.sdc``
     - copies of the mode files in ``constraints``
   * - stand-alone constraints (top only)
     - ``cwe_top.func.standalone.sdc``, ``cwe_top.shift.standalone.sdc``
     - the mode files with the reference register and mean clock arrival of the routed top written
       in, from the reference pass of ``scripts/flat_timing.sh``
   * - pin order (top only)
     - ``cwe_top.pins``
     - copy of ``constraints/cwe_top.pins``

ASAP7 has one set of extraction rules, so one SPEF serves every corner and each corner's file is a
copy of it. The ``README`` in each folder says so and names the commit and the database. The mode
SDCs source ``/opt/signoff/sdc.tcl`` for the port budgets, so a flow that reads them needs that
file. For a flow without it the top has stand-alone copies: each ``[at_mean_arrival CLOCK]``
becomes ``-clock CLOCK -reference_pin`` on the clock pin of the register that the top's own
timing (lanes as their views) chooses, and each ``[mean_clock_arrival CLOCK CORNER]`` its value in
ps on the routed top. They hold for that database only; make stops if a call is left in them. The lane's views are written by ``flow/lane/views.tcl`` (Lane views, above) and the top's by
``flow/top/views.tcl``.

The top's views SDC has ``core_clk`` and ``ring_clk``, zero delays on the buffer manager and ring
ports against their clock, ``test_mode``, ``scan_en`` and ``scan_clk`` held low, and no driving
cell, uncertainty or derate. It turns the synchronizers' clear arcs on, so the views carry
``core_rst_n`` to ``ingress_ready`` and ``egress_valid`` and ``ring_rst_n`` to ``ring_out_valid``
as combinational arcs. The chip must time the first two over two cycles (Resets, above). The views
also give ``core_rst_n`` setup and hold against ``ring_clk``, through the ring domain's core reset
synchronizer, which the block's own SDC bounds to one core period without hold. ``VDD`` and
``VSS`` appear in every timing view as plain inputs without arcs, because ``write_timing_model``
writes them so.

The top's abstract blocks M1 to M9 over the whole outline and leaves the pad layer free for the
chip's bumps. ``-bloat_occupied_layers`` alone stops at the outermost shapes, about 1 um inside
the south and east edges. The lane's abstract keeps that gap (1.08 um, its core margin), and the
top's router may use it.

Make checks every abstract and timing view it writes (``scripts/handoff/check_lef.tcl`` and
``check_liberty.tcl``) and fails on a fault. Every signal pin must lie on its edge and layer
(north on M5 and west on M4, at the top in the order of the pin order file), ``VDD`` and ``VSS``
must be pins on the grid's top layer only (M9 at the top, M6 in the lane), and every layer from M1
up must be obstructed out to the outline (to 1.08 um from it in the lane). A timing view must
have the abstract's signal pins and directions, its clock pins (``core_clk``, and ``ring_clk`` at
the top) with clock tree path arcs, setup and hold or recovery and removal on every other input,
and a clock-to-output arc on every output. The held test controls are exempt, and so are
``ingress_first``, which only an assertion reads, and ``egress_status[13]``, which is always zero.

.. list-table::
   :header-rows: 1

   * - report
     - files in ``build/reports/cwe_top`` (and ``cwe_lane``)
     - content
   * - timing
     - ``timing_func_slow.txt`` and so on, for modes ``func`` and ``shift`` at SS, TT and FF
     - slack, the worst setup and hold path of each path group, the worst endpoints, the worst
       paths from the inputs and to the outputs against their budgets, the register each clock's
       budgets count from, clock insertion and skew
   * - IR drop
     - ``ir.txt``, ``ir_VDD.png``, ``ir_VSS.png``
     - the worst static drop of each rail at TT and where it lies, the worst drop at each macro,
       and a map of each rail

Each timing report comes from an OpenROAD session of its own with one corner loaded,
``6_final.odb``, its SPEF and the mode's SDC. In mode shift these reports leave out the registers behind
clock gates, because the mode holds the gates' test enable at 1 and OpenSTA then passes no clock
edge through them. Sign-off times those registers in shift, and its figures stand. The IR figures are the project's estimate with
``analyze_power_grid``, set up as in the run record "cwe_top, static IR drop at the top" (Method),
and sign-off's ``ir`` check judges the drop. Cells draw their TT power at an input toggle rate of
0.1, each single-port macro 1.8 mW, each two-port macro 2.5 mW, and each lane at the top 61.51 mW
(``HANDOFF_LANE_POWER_MW``, the lane's sign-off power at TT on its build at the current RTL,
recorded in ``runs/signoff.csv``). The lane is fed at its own M6 supply pins,
and the top at the bump points of ``[power] sources`` in its sign-off configuration. The top's
report leaves out the drop inside the lanes, which the lane's report gives.

Both targets have run on both levels at commit ``d2eb29d``, the lane's on its rebuilt database
and the top's on the ``eco`` database (run records "cwe_lane, hand-off reports" and "cwe_top,
hand-off reports"), and every view passed make's checks.

Test
----

Scan runs on ``scan_clk`` with ``test_mode`` and ``scan_en`` high, 16 chains at the top
(``scan_in[k]`` to ``scan_out[k]``), each through a share of the top's flops, one lane chain and
one top flop beside the ``scan_out`` ports.
The chain map of each level (length and inversion of every chain) is written to
``scan_chains.txt`` in the level's results. In functional operation ``test_mode`` and
``scan_en`` must be held low.

Known limits
------------

The sign-off's pending list is empty. These limits concern the integrator:

.. list-table::
   :header-rows: 1

   * - limit
     - figure
     - run
   * - hold margin
     - +1.0 ps at FF at the top, +5.1 ps at FF in the lane's own sign-off, and +0.3 ps at FF
       flat across the hierarchy
     - top release sign-off run, lane sign-off, ``make check-flat-timing`` on the ``eco``
       database
   * - setup margin
     - +8.2 ps at SS, from the egress port's valid flag into the format stage
     - top release sign-off run
   * - stand-alone SDCs
     - hold the reference register and mean clock arrival of the ``eco`` database only
     - ``make handoff-top``
   * - SRAM views
     - typical only, so power and IR drop rest on estimates of the macros
     - the kit's memory views
