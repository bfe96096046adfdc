# Slew, capacitance and wire length repair with a bound on the wire that one driver takes.
#
# The resizer finds a wire buffer's reach from the flow's wire estimate. On the closure build's ECO
# database, nets of about 190 um between the spine and the north strip, routed on M2 and M3 and
# driven by BUFx2 wire buffers, read 491 ps of slew and 162 ps of wire delay at SS extracted,
# against 315 ps and 94 ps on the placement estimate of the same net (38.9 against 34.1 fF, about
# 6.1 kOhm on both). The per-layer resistance and capacitance of the estimate agree with the
# extraction within 8% over 3,127 routed two-pin nets of 40 um and more, so the gap lies in how the
# distributed line's delay and slew grow with its length, which no per-um figure corrects. With
# at most TOP_MAX_WIRE_LENGTH um a driver, the far end's slew stays near half the limit on that
# measure, and the long ingress and egress paths through those nets lose their quadratic wire delay.
# Sourced by the placement's resize step, the step after global routing and the ECO.
#
# Before the placement's repair, each net across the upper row of lanes becomes a net of its own
# between the two edges of that row, which every repair_design leaves alone (crossing_nets.tcl).
# Later stages find those nets marked and make no new crossings, since new nets after global
# routing need the resizer's own incremental route.

source $::env(TOP_FLOW_DIR)/crossing_nets.tcl

proc ::repair_design_helper {} {
  if {![grt::have_routes]} {
    crossing_nets::separate
  }
  puts "Perform buffer insertion and gate resizing..."
  set args [list -verbose -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  append_env_var args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  set held [crossing_nets::hold]
  log_cmd repair_design {*}$args
  crossing_nets::release $held
}
