cwe_lane, hand-off reports
==========================

At the RTL of ``fcf5ab9``
------------------------

``make handoff-lane reports-lane HANDOFF_THREADS=2`` at commit ``d27f0b5`` (with the lane's power
in the top's drop analysis set to its new sign-off figure, 64.19 mW) on the lane's third pass at
this RTL (``make lane-final lane-views LANE_NUM_CORES=8`` from ``c8d6363``, the database of its
``signoff run signoff/cwe_lane.toml -j 3 --record``). Worst slack (ps): func setup 86.2 / 400.0 /
483.8 and hold 18.0 / 13.5 / 10.1 at SS / TT / FF; shift setup 4575.0 / 4694.8 / 4757.7 and hold
35.4 / 21.4 / 11.8. Rising clock insertion at SS is 194.9 to 278.3 ps, the late end at
``u_front.u_way0.u_macro`` rclk. The static drop estimate at TT reads 5.06 mV (0.72%) on VDD at
``u_front.u_way1.u_macro`` and 5.34 mV (0.76%) on VSS, within the 1.0% limit. The abstract and
the three Liberty views pass the hand-off's own checks. The pictures ``cwe_lane_ir_VDD.png`` and
``cwe_lane_ir_VSS.png`` are these reports'.

At the literal-run RTL
---------------------

``make handoff reports HANDOFF_THREADS=2`` at commit ``9c1b3e2`` on the lane rebuilt at the RTL
of ``becbe2c`` (the database that ``signoff run signoff/cwe_lane.toml --record`` signed). Worst
slack (ps): func setup 165.8 / 417.0 / 481.7 and hold 26.8 / 18.1 / 10.2 at SS / TT / FF; shift
setup 4563.9 / 4689.9 / 4754.7 and hold 37.6 / 20.8 / 10.2. Rising clock insertion at SS is
183.7 to 262.1 ps, the late end at ``u_front.u_way0.u_macro`` rclk. The static drop estimate at
TT reads 6.41 mV (0.92%) on VDD at that macro and 6.20 mV (0.89%) on VSS, within the 1.0%
limit. The pictures ``cwe_lane_ir_VDD.png`` and ``cwe_lane_ir_VSS.png`` are these reports'.

On the RTL of ``ade11aa``
-------------------------

``make handoff-lane`` and ``make reports-lane`` on the lane's routed database of commit ``4931010``
(the database that ``signoff run signoff/cwe_lane.toml --record`` signed, runs/signoff.csv), run
at commit ``263d204``. The reports themselves are in ``build/reports/cwe_lane``; these are excerpts.

``make handoff-lane reports-lane HANDOFF_THREADS=2`` ran again at commit ``d2eb29d`` on the lane
rebuilt from a clean checkout at ``ade11aa`` (``make lane-final lane-views NUM_CORES=8``, unchanged
RTL). Its timing and IR figures equal those below to the last digit, and its views passed the same
checks.

Worst slack of each mode and corner (ps, ``timing_MODE_CORNER.txt``, flow extraction, one corner a
session):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - 87.6
     - 31.1
   * - func
     - typical
     - 416.3
     - 22.2
   * - func
     - fast
     - 490.0
     - 5.1
   * - shift
     - slow
     - 4573.8
     - 37.1
   * - shift
     - typical
     - 4699.7
     - 22.3
   * - shift
     - fast
     - 4763.0
     - 12.0

Clock insertion at SS, mode func (``timing_func_slow.txt``), rising edge::

  Clock core_clk
  rise -> rise
      min     max
      0.0     0.0 source latency
    183.7         network latency u_emitter.pending[107]$_DFF_P_/CLK
            265.0 network latency u_front.u_way1.u_macro/rclk
  ---------------
    183.7   265.0 latency
             81.3 skew

The late end is a macro's read clock pin, which the lane's flow hangs on the nearest leaf net of the
ungated register tree (cwe_lane_route.rst, Clock tree); the cause of its 81.3 ps lead over the
earliest register has not been read from the report.

Static IR drop at TT (``ir.txt``, the project's estimate with OpenROAD's analyze_power_grid; sign-off's
ir check judges the drop)::

  rail  worst (mV)  worst (%)  average (mV)  power (mW)  worst instance terminal
  VDD         6.41       0.92          1.03        70.3  u_front.u_way0.u_macro at (65.380, 98.592) um, 6.41 mV, within the limit
  VSS         5.59       0.80          0.98        70.3  u_front.u_way0.u_macro at (65.380, 98.208) um, 5.59 mV, within the limit

Maps of the worst drop of each tile: ``cwe_lane_ir_VDD.png`` and ``cwe_lane_ir_VSS.png`` (copies of
the reports' pictures).
