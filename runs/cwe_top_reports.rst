cwe_top, hand-off reports
=========================

At the literal-run RTL
---------------------

``make handoff reports HANDOFF_THREADS=2`` at commit ``9c1b3e2`` on the top's third ECO pass
(``build/top_back/results/asap7/cwe_top/eco3``), with the lane rebuilt at the same RTL. The
views passed make's checks of the abstract against the pin order file and of each timing view
at SS, TT and FF (197 inputs and 179 outputs timed, 5 untimed). Worst slack of each mode and
corner (ps, ``timing_MODE_CORNER.txt``, one corner a session), with the first ECO pass of the RTL
of ``ade11aa`` (below) in brackets:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - 20.4 (8.2)
     - 15.0 (19.1)
   * - func
     - typical
     - 163.0 (154.0)
     - 14.9 (7.7)
   * - func
     - fast
     - 214.4 (210.3)
     - 9.3 (1.0)
   * - shift
     - slow
     - 4307.8 (4334.2)
     - 30.7 (18.8)
   * - shift
     - typical
     - 4474.5 (4484.3)
     - 17.8 (16.8)
   * - shift
     - fast
     - 4564.0 (4564.1)
     - 9.3 (9.5)

The worst setup path at SS runs from ``u_core_reset_sync.reset_out_n`` to
``u_egress.u_port.read_pointer[0][0]`` D. Rising clock insertion at SS is 558.0 to 784.3 ps,
the late end at ``u_egress.g_lane[1].u_lane.hold_data[17]``, one of the egress registers whose
leaf net the second ECO pass split; the port budgets count from 610.6 to 710.4 ps at
``u_egress.g_lane[0].u_lane.held[54]``. The static drop estimate at TT (``ir.txt``) reads
12.80 mV (1.83%) on VDD inside lane 7 and 13.00 mV (1.86%) on VSS at a spine cell (``_20200_``,
404.3 x 154.4 um), within the 2.0% limit, with each lane at 61.51 mW. The pictures below are
these reports'.

On the RTL of ``ade11aa``
-------------------------

``make handoff-top reports-top HANDOFF_THREADS=2`` on the top's signed database, the ECO's first
pass on the layout of the mended egress (``build/top_back/results/asap7/cwe_top/eco``, ``make
top-eco`` at ``3a0e519``), run at commit ``d2eb29d`` with ``flow/top/write_netlist.tcl`` added.
That folder held no ``6_final.v`` or ``6_final.spef``, although the log of its final report shows
the extraction, so ``make top-signed-netlist`` wrote both again from ``6_final.odb`` with the
final report's own commands first. The reports themselves are in ``build/reports/cwe_top``; these
are excerpts. The handed-off views passed make's checks of the abstract against the pin order
file and of each timing view (``check_lef.tcl``: every pin on its edge and layer in file order;
``check_liberty.tcl`` at SS, TT and FF: 197 inputs and 179 outputs timed, 5 untimed).

Worst slack of each mode and corner (ps, ``timing_MODE_CORNER.txt``, the flow's extraction, one
corner a session). The figures of the earlier layout (``eco3`` database of ``3b9c16e``, RTL before
``ade11aa``) are in brackets.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - 8.2 (41.7)
     - 19.1 (22.0)
   * - func
     - typical
     - 154.0 (157.0)
     - 7.7 (16.1)
   * - func
     - fast
     - 210.3 (204.4)
     - 1.0 (9.3)
   * - shift
     - slow
     - 4334.2 (4340.4)
     - 18.8 (30.7)
   * - shift
     - typical
     - 4484.3 (4474.6)
     - 16.8 (17.4)
   * - shift
     - fast
     - 4564.1 (4547.6)
     - 9.5 (9.5)

In mode func these equal the slack figures of sign-off's release run on the same database. In
shift, sign-off reads setup 4346.9, 4492.8 and 4573.1 ps and hold 18.8, 7.7 and 1.0 ps at SS, TT
and FF; its worst hold path in shift at TT and FF is the same as in func,
``u_egress.g_lane[0].u_lane.hold_data[9]`` to the scan input of ``hold_data[35]``, while these
reports read 16.8 and 9.5 ps there. In an OpenSTA session of mode shift at FF on the same files,
``report_checks -to`` that scan input ``-path_delay min -unconstrained`` finds no path: the
register sits behind the lane's holding clock gate, whose test enable the shift constraints hold
at 1, and OpenSTA passes no clock edge through a gate held so. The project's shift reports
therefore leave out every register behind a clock gate, and sign-off, which times them, gives
the figures that stand. The same path is timed in func, where the flow's hold repair saw it. The worst setup path at SS runs from
``u_egress.u_port.port_valid`` to ``u_egress.u_format.stage1_held[54]``; the worst hold path at
FF from ``u_egress.g_lane[0].u_lane.hold_data[9]`` to ``hold_data[35]`` of the same lane. The
worst output path has 126.7 ps in hand (``egress_valid`` from the core reset synchroniser, func,
SS).

Port budget reference and clock insertion at SS, mode func (``timing_func_slow.txt``)::

  core_clk    531.0 to   612.6 at u_egress.g_lane[3].u_lane.hold_data[43]$_DFF_P_/CLK
  ring_clk    597.8 to   677.3 at u_ring_node.u_frame.mode[0]$_DFF_P_/CLK

  Clock core_clk
  rise -> rise
      min     max
    500.0         network latency u_egress.u_port.g_entry[1].value[121]$_DFF_P_/CLK
            431.8 network latency g_lane[6].u_lane/core_clk
      0.0   228.5 internal clock latency
  ---------------
    500.0   660.3 latency
            160.3 skew

The late end is a lane's internal insertion (228.5 ps from its view) on top of 431.8 ps at its
pin. Rising insertion is 384.6 to 512.0 ps at TT and 319.4 to 427.6 ps at FF.

Static IR drop at TT (``ir.txt``, the project's estimate with OpenROAD's ``analyze_power_grid``;
sign-off's ``ir`` check judges the drop)::

  rail  worst (mV)  worst (%)  average (mV)  power (mW)  worst instance terminal
  VDD        12.80       1.82          2.25       519.0  g_lane[7].u_lane at (529.206, 61.917) um, 12.76 mV, within the limit
  VSS        12.20       1.74          1.94       519.0  g_lane[4].u_lane at (75.606, 64.233) um, 12.21 mV, within the limit

The estimate drives every cell at an input toggle rate of 0.1 (519.0 mW in all). On the earlier
layout it read 2.27% VDD at one spot of the egress format's CRC logic in the spine; on this one the
worst spots lie inside lanes 7 and 4, where sign-off's ``ir`` check also found them on the earlier
layout.

.. image:: cwe_top_ir_VDD.png

.. image:: cwe_top_ir_VSS.png
