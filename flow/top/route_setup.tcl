# Before global routing

source $::env(TOP_FLOW_DIR)/fences.tcl
source $::env(TOP_FLOW_DIR)/clock_ndr.tcl
source $::env(TOP_FLOW_DIR)/repair_design.tcl

# The clock nets' layer range, which the platform sets at the floorplan and the database keeps
# (M4 to M7), set again in this session. It is meant for every net typed CLOCK that reaches no
# register's clock pin: the tree's trunk and branches, and the crossing nets. On the first build
# with crossing nets the global route took 198 of them down a channel on M3 all the same, with
# or without this line, so the channels lose M2 to M4 below.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets across the upper row of lanes on M4 to M7 (crossing_nets.tcl). Before the flow's global
# route their small drivers are resized and legalized; on the ECO's routed database they are only
# named here, and the ECO resizes after its repair.
set unrouted [expr {![grt::have_routes]}]
crossing_nets::upper_layers $unrouted $unrouted

# Over the lanes only M7 is free. The router counted M2 to M6 there as capacity and put the
# vertical runs between the north strip and the spine on M3 and M5 over the lanes, with zero real
# capacity, so those layers are taken out over each lane. M7 keeps all its tracks: the lanes stop
# at M6, and the top's straps on M7 are blockages that the router reads itself. With 10% of M7
# held back, the 640 crossing nets filled M7 over lane 0's east edge beside the channel between
# lanes 0 and 1, and every route of all nets with the tap delay chains in place left two of them
# with a horizontal step over the lane, where no horizontal layer is left (one track of overflow
# each, build at the RTL of 532716f).
set_global_routing_layer_adjustment M7 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}
# The channels between the upper row's lane columns carry only the crossing nets between the spine
# and the north strip (crossing_nets.tcl) and the clock trunk, vertically: without M2 to M4 there,
# their runs lie on M5 (19 ohm/um in the kit's wire model) or M7 rather than M3 (36.3). The
# region stops 10 um short of each end: over the whole length of the channel, the trunk net
# clock_tap_north_west_clock stopped the global route with GRT-0183 (heap underflow in the 3D
# maze route), since the routing cells at the mouths, where the buffers' pins lie, lost those
# layers too.
# On a routed database (the ECO) the channels keep their layers, since the detailed route may have
# wires on M2 to M4 in them. With those layers taken out, the incremental global route inside the
# ECO's setup repair on the rebuild stopped with GRT-0232 (congestion too high); with them kept it
# stopped the same way, so that cause is still open (runs/cwe_top_crossings.rst).
set geometry [crossing_nets::geometry]
set inset [ord::microns_to_dbu 10.0]
foreach channel [expr {$unrouted ? [dict get $geometry channels] : {}}] {
  set area [lmap value [list [lindex $channel 0] [expr {[dict get $geometry spine_top] + $inset}] \
    [lindex $channel 1] [expr {[dict get $geometry strip_bottom] - $inset}]] {ord::dbu_to_microns $value}]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# Repair after global routing: with TOP_CLOCK_TRUNK the ring tree is brought level again on the
# global route's parasitics (ring_balance) and the taps, balanced before the route (below), are
# reported, with TOP_PORT_BALANCE the
# port registers are brought to the mean arrival again (port_balance.tcl), and the constraints, whose
# port budgets follow the mean, are read again. Then setup, and then hold, which stops at
# TOP_HOLD_BUFFER_PERCENT more cells as after the tree (cts_repair.tcl), so that a runaway hold
# repair cannot take the routing resources. The stock step calls repair_timing_helper once for
# both, after it has barred the platform's don't-use cells again.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {[llength $args]} {
      return [repair_timing_helper_stock {*}$args]
    }
    if {$::env(TOP_CLOCK_TRUNK)} {
      source $::env(TOP_FLOW_DIR)/tap_balance.tcl
      set ::clock_parasitics global_routing
      tap_report "at global route"
      ring_balance "at global route"
    }
    if {$::env(TOP_PORT_BALANCE)} {
      source $::env(TOP_FLOW_DIR)/port_balance.tcl
      set ::clock_parasitics global_routing
      clock_only_sta
      port_balance "at global route"
      set ::clock_tree_built 1
      sta::clear_sta
      source $::env(TOP_CONSTRAINTS)/cwe_top.flow.sdc
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
    }
    repair_timing_helper_stock -setup
    if {[llength $::env(TOP_HOLD_CELLS)]} {
      unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
    }
    if {[catch {repair_timing_helper_stock -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
      utl::warn FLW 2 "route_setup: hold repair stopped: $message"
    }
  }
}

# Tap balance before the stage's route. At global route the trunk's wires move the taps apart by
# up to about 45 ps, so the taps are measured on a first route of every net and get their delay
# chains (tap_balance.tcl, at the 22 ps a stage that the balance after global routing counts)
# before the stage's own route, which then routes the chains' nets with every other net. The
# balance used to come after that route, with an incremental route of the taps' load nets: those
# are the trunk's long branches, and routed around every other net they left one or two tracks of
# overflow in six routing cells of the spine's middle (GRT-0116, build at the RTL of 532716f),
# and a route of every net after the repair of the stage's first route still left two crossing
# nets over lane 0 with a track of overflow each. Only on a database without routes (not the
# ECO's).
# The resizer places each new buffer through the detailed placer, which has no grid in this
# session until a legalization has run (insert_buffer stopped with a floating point exception in
# Opendp::pointOffMacro), so the legal placement is legalized once first, which moves no cell.
proc tap_balance_before_route {} {
  source $::env(TOP_FLOW_DIR)/tap_balance.tcl
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_tap_balance.rpt
  set ::clock_parasitics global_routing
  set block [ord::get_db_block]
  # The arrivals are read on the stage's own constraints. The balances after the route read them
  # with the clocks alone (clock_only_sta) and then read the constraints again once, at the end;
  # a second reading in the same session stopped in the port budgets' guard of /opt/signoff/sdc.tcl
  # (an input delay with a reference pin that OpenSTA can't replace), so this reading keeps the
  # constraints that the stage loaded, with only the arrival procedures of the port budgets'
  # file, which the stage's written constraints do not source.
  rename ::clock_only_sta ::clock_only_sta_saved
  proc ::clock_only_sta {} {
    source /opt/signoff/sdc.tcl
  }
  set arrivals [tap_arrivals [lane_insertion]]
  rename ::clock_only_sta {}
  rename ::clock_only_sta_saved ::clock_only_sta
  set everything {}
  set latest -1e9
  dict for {tap values} $arrivals {
    lappend everything {*}$values
    set latest [expr {max($latest, [mean_of $values])}]
  }
  set target [expr {min($latest, [mean_of $everything] + $::env(TOP_BALANCE_RAISE))}]
  utl::report [format "tap_balance: before the route, target %.1f ps at SS" $target]
  dict for {tap values} $arrivals {
    set early [expr {$target - [mean_of $values]}]
    set count [expr {int(round($early / 22.0))}]
    utl::report [format "tap_balance: before the route, %s, %d sinks, mean %.1f ps at SS, %.1f ps early, %d stages" \
      $tap [llength $values] [mean_of $values] $early [expr {max($count, 0)}]]
    if {$count > 0} {
      delay_tap [$block findInst $tap] $count
    }
  }
  source $::env(TOP_FLOW_DIR)/clock_ndr.tcl
  detailed_placement
}

# The taps' arrivals on the stage's route, reported only
proc tap_report {stage} {
  dict for {tap values} [tap_arrivals [lane_insertion]] {
    utl::report [format "tap_balance: %s, %s, %d sinks, mean %.1f ps at SS" $stage $tap [llength $values] [mean_of $values]]
  }
}

if {$unrouted && $::env(TOP_CLOCK_TRUNK)} {
  tap_balance_before_route
}
