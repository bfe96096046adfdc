# Timing repair on the routed database, written as the fill stage of the eco variant

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {TOP_ROUTED TOP_ROUTED_SPEF TOP_ROUTED_SDC} {
  if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
    error "eco: $name must name an existing file of the routed design"
  }
}

proc report_figures {stage parasitics} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {name slack} [list \
      setup_wns [sta::worst_slack_scene $scene max] \
      setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
      hold_wns [sta::worst_slack_scene $scene min] \
      hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures "$name [format %.1f [sta::time_sta_ui $slack]]"
    }
    puts "eco $stage $corner: [join $figures {, }] ps"
  }
  puts "eco $stage: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints failing,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations, parasitics $parasitics"
}

# A cell's master, place and orientation, then its pins' nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] $nets]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# Libraries, database and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TOP_ROUTED)
source $::env(PLATFORM_DIR)/setRC.tcl

# We read the base variant's SPEF once for each corner, as its final report does, so that the
# repair starts from the parasitics that the final report timed. Extraction in this session would
# give the same parasitics and take longer.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(TOP_ROUTED_SPEF)
}

# The port budgets count from the mean clock arrival of the built tree, which the SDC measures on
# the parasitics just read
set ::clock_tree_built 1
log_cmd source $::env(TOP_ROUTED_SDC)
set_propagated_clock [all_clocks]

report_figures before "extracted"

# Long nets on upper layers (TOP_ECO_LONG_NETS)
# The slew misses left after the second pass sit at the far ends of nets of about 125 um that run
# between the spine and the north strip through the channels between the lane columns, which have
# no cell rows for a repeater, on M3 (36.3 ohm/um in the kit's wire model, against 12.5 on M7):
# 29 pins at SS on the eco2 database, up to 417.7 ps against 320. Each net that drives such a pin
# is given the clock nets' layer range (M4 to M7, MIN_CLK_ROUTING_LAYER) by its signal type in
# the database, which is the only per-net layer range that this global router keeps, and its
# driving buffer the next larger size (BUFx12f at least), which also marks the net for the
# incremental global route. The type only steers the router: timing reads the constraints, which
# do not name these nets as clocks. Each such net is left out of the resizer's repair.
set long_nets {}
if {[env_var_exists_and_non_empty TOP_ECO_LONG_NETS] && $::env(TOP_ECO_LONG_NETS)} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set block [ord::get_db_block]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
      continue
    }
    set pin_name [string map {\\ {}} $pin_name]
    set iterm [$block findITerm $pin_name]
    # The report drops the escapes that the database keeps in a bus register's name
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: slew miss at $pin_name, which the database does not hold"
    }
    dict set long_nets [[$iterm getNet] getName] $pin_name
  }
  utl::report "eco: [dict size $long_nets] nets drive the [llength [regexp -all -inline {VIOLATED} $slew_report]]\
    slew misses and go to the upper layers"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Repair
# The flow's own hooks before global routing bring back what the database does not keep, such as
# the routing adjustments over macros, the fences that new cells join, and the clock net rule.
set block [ord::get_db_block]
source_step_tcl PRE GLOBAL_ROUTE
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
set before [cell_states]

# Row orientation
# A cell turned against its row puts its VDD pin on the row's VSS rail. The trunk script of the
# tree step turned two clock buffers so (clock_trunk.tcl set the orientation after the place).
# Each such cell is turned back in place, and the nets at its pins are routed again below.
set flip {R0 MX MX R0 MY R180 R180 MY}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
}
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set y [[$inst getBBox] yMin]
  if {![dict exists $row_orient $y]} {
    continue
  }
  set row [dict get $row_orient $y]
  set orient [$inst getOrient]
  set same_side [expr {$row eq "R0" ? {R0 MY} : {MX R180}}]
  if {$orient ni $same_side} {
    set x [[$inst getBBox] xMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    utl::report "eco: [$inst getName] turned from $orient to [$inst getOrient] for its $row row"
    incr turned
  }
}
utl::report "eco: $turned cells turned to their row's orientation"

source $::env(TOP_FLOW_DIR)/repair_design.tcl
# The ECO repairs slew and capacitance without the wire bound. Placement and global routing bound
# each driver to TOP_MAX_WIRE_LENGTH um because their estimates read long lines too fast; here the
# untouched nets carry their extracted parasitics, so the resizer reads their real slew. With the
# bound, the ECO of the bounded-wire build put 780 buffers on the 707 routed nets over 100 um, where
# the extracted layout had 21 slew misses, 281 of them in one 25 x 12 um spot of the spine at
# (140, 148) um, and its detailed route stalled there at 2,384 violations.
if {$::env(TOP_ECO_MAX_WIRE_LENGTH) == 0} {
  proc ::repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing..."
    set args [list -verbose]
    append_env_var args CAP_MARGIN -cap_margin 1
    append_env_var args SLEW_MARGIN -slew_margin 1
    append_env_var args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    set held [crossing_nets::hold]
    log_cmd repair_design {*}$args
    crossing_nets::release $held
  }
} else {
  set ::env(TOP_MAX_WIRE_LENGTH) $::env(TOP_ECO_MAX_WIRE_LENGTH)
}

# Nets that the repair changes get estimates from the global route, and all others keep their
# extracted values. repair_timing selects this source itself on a routed design, but
# repair_design does not. The resizer then builds its trees from the global route, which must be
# loaded from the guides first, or it stops with RSZ-0074 on the routed nets.
if {![grt::have_routes]} {
  error "eco: the routed database holds no global route guides"
}
est::set_parasitics_src detailed_routing

# The incremental global route of repair_timing restores the guides of each rejected move, and the
# installed router can miscount edge usage there (the tool's own issue tracker has it as a 3D edge
# usage underflow). On the rebuild with the crossing nets it stopped the setup repair twice with
# GRT-0232 after about 20 moves, on a route with no overflow. Congestion is therefore allowed
# here, the end of the incremental route writes its congestion report, and detailed routing and
# sign-off judge the result.
log_cmd global_route -start_incremental -allow_congestion

# Clock leaves and port registers, on the extracted parasitics
# The routed tree moves registers against the estimates that the tree step and the global route
# balanced on: on the closure build three port registers of lane 0's egress slice arrived 66.0 ps
# ahead of the mean at SS (at most 58.8), and a leaf buffer of lane 3's egress slice stood 62 um
# east of its ten registers, whose clock pins then read 61.6 ps of slew at TT (at most 60). Each
# port register more than TOP_ECO_PORT_EARLY ps ahead of the mean gets whole buffer delays at its
# clock pin, as
# port_balance.tcl gives after the tree and at global route. Then each leaf buffer that stands
# more than TOP_ECO_LEAF_REACH um from one of its registers moves to their centroid; its input net
# grows by that much and its output net shrinks, with the same load in the tree above.
# The lanes of columns 1 and 3 hang straight on the trunk buffers (clock_balance.tcl), about 95 um
# from their clock pins on a net with eight other loads: flat timing of the closure build read 261
# to 292 ps of slew at those pins at FF, where each lane's view was timed with a buffer's, and
# missed hold by 10.3 ps at FF inside lanes 1, 5 and 7 (the two branches of the lane's own tree
# took the slow edge 19 ps apart). A lane clock pin farther than TOP_ECO_LANE_CLOCK_REACH um from
# its driver gets a buffer of its own beside it.
source $::env(TOP_FLOW_DIR)/clock_common.tcl
proc eco_port_skew {} {
  set ports [port_clock_pins]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set slow [lindex $::env(CORNERS) 0]
  set all {}
  dict for {pin corners} $arrivals {
    lappend all [expr {[dict get $corners $slow] * 1e12}]
  }
  set mean [mean_of $all]
  set inserted 0
  set early 0
  set worst 0.0
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $ports "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    set offset [expr {[dict get $corners $slow] * 1e12 - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset >= -$::env(TOP_ECO_PORT_EARLY)} {
      continue
    }
    incr early
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < int(-$offset / 22.0)} {incr index} {
      insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_skew_delay -net_name port_skew_net
      incr inserted
    }
  }
  utl::report [format "eco: port registers at %s, mean %.1f ps, worst %.1f ps off, %d more than %s ps early, %d buffers inserted" \
    $slow $mean $worst $early $::env(TOP_ECO_PORT_EARLY) $inserted]
}
proc eco_leaf_reach {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(TOP_ECO_LEAF_REACH)]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
          set sinks {}
          break
        }
        lappend sinks [$iterm getInst]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    lassign [$inst getLocation] x y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    if {$far <= $reach} {
      continue
    }
    set to_x [expr {$sum_x / [llength $sinks]}]
    set to_y [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    $inst setLocation $to_x $to_y
    utl::report [format "eco: leaf buffer %s moved %.1f um to its %d registers, farthest was %.1f um" \
      [$inst getName] [ord::dbu_to_microns [expr {abs($to_x - $x) + abs($to_y - $y)}]] \
      [llength $sinks] [ord::dbu_to_microns $far]]
    incr moved
  }
  utl::report "eco: $moved leaf buffers moved to their registers"
}
proc eco_lane_clock {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(TOP_ECO_LANE_CLOCK_REACH)]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins [get_pins "[$inst getName]/core_clk"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name lane_clock_driver -net_name lane_clock_net
    utl::report [format "eco: %s/core_clk was %.1f um from its driver %s, a buffer now drives it" \
      [$inst getName] [ord::dbu_to_microns $distance] [[$driver getInst] getName]]
    incr inserted
  }
  utl::report "eco: $inserted lane clock pins given a buffer of their own"
}
# insert_buffer legalizes each new buffer on the detailed placer's grid, which no step of this
# session has built yet: without it the first buffer stopped the ECO of the bounded-wire build
# (commit 263d204) with a floating-point exception in dpl::Opendp::pointOffMacro, after
# global_route -start_incremental and remove_fillers. The design is legal, so this moves nothing
# (0.0 um of displacement on that build).
detailed_placement
# Hold delay cells and clock leaf splits, where the pass asks for them (eco_clock_hold.tcl), on
# the extracted parasitics and before any other change, so that the port registers' balance
# below reads the split tree
source $::env(TOP_FLOW_DIR)/eco_clock_hold.tcl
if {[env_var_exists_and_non_empty TOP_ECO_HOLD_PIN_MARGIN]} {
  eco_hold_pins
}
if {[env_var_exists_and_non_empty TOP_ECO_CLOCK_SLEW]} {
  eco_clock_split
}
eco_port_skew
eco_lane_clock
eco_leaf_reach
# New and moved cells join their fences now (groups.tcl), since the repairs below legalize their
# changes inside the resizer, where the detailed_placement wrapper of fences.tcl does not reach: on
# the first pass of the build with the crossing nets, the setup repair stopped with DPL-0036 on 65
# cells outside every group, the 15 port delay buffers, 48 wire buffers of repair_design and the
# leaf buffer that eco_leaf_reach had moved below the north strip's fence.
source $::env(TOP_FLOW_DIR)/groups.tcl
source $::env(TOP_FLOW_DIR)/clock_ndr.tcl
set next_buffer {BUFx12f BUFx16f BUFx16f BUFx24}
# A buffer from BUFx2 to BUFx10 becomes BUFx12f, BUFx12f becomes BUFx16f and BUFx16f BUFx24
dict for {net_name pin_name} $long_nets {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set from [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $from match size vt]} {
    utl::warn FLW 9 "eco: $net_name, which drives the slew miss at $pin_name, has no buffer as its\
      driver ($from), and is left to the repair"
    continue
  }
  if {$size eq "BUFx24"} {
    utl::warn FLW 8 "eco: $net_name is driven by the largest buffer already, and keeps its route"
    continue
  }
  set to [expr {[dict exists $next_buffer $size] ? [dict get $next_buffer $size] : "BUFx12f"}]
  log_cmd replace_cell [$driver getName] ${to}_ASAP7_75t_$vt
  $net setSigType CLOCK
  set_dont_touch [get_nets [string map {[ \\[ ] \\]} $net_name]]
  utl::report "eco: $net_name to the upper layers, driver [$driver getName] from $from to ${to}_ASAP7_75t_$vt"
}
# On the closure build the resizer stopped with RSZ-0074 on a net of three pins within one column
# of global route cells ("found route to 1 pins, expected 2"), with the global route built anew as
# well. Such a net is left out of the repair (set_dont_touch), named in the log, and the repair
# runs again, at most thirty times; sign-off judges those nets' slew and capacitance as any other.
set untouched {}
while {1} {
  utl::teeStringBegin
  set failed [catch {repair_design_helper} message]
  set repair_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {RSZ-0074\][^\n]*? net '([^']+)'} $repair_log line net_name] || [llength $untouched] >= 30} {
    error $message
  }
  # The message escapes the net's brackets already (u_egress.format_tag\[7\]); escaped twice, the
  # pattern found no net and the same net stopped all ten repairs of the second pass's first run.
  set net_name [string map {\\ {}} $net_name]
  lappend untouched $net_name
  set nets [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
  if {![llength $nets]} {
    error "eco: RSZ-0074 names net $net_name, which the design does not hold"
  }
  set_dont_touch $nets
  utl::warn FLW 6 "eco: RSZ-0074 on net $net_name, left out of the repair, which runs again"
}
utl::report "eco: [llength $untouched] nets left out of the repair for RSZ-0074: [join $untouched {, }]"
source $::env(TOP_FLOW_DIR)/groups.tcl
# Removing a buffer on the routed design merges two nets, of which the incremental global route
# holds only one, and repair_timing then stops with GRT-0013. Buffers stay in the ECO.
set ::env(SKIP_BUFFER_REMOVAL) 1
# The repair judges the nets that it changes on global route estimates. On the closure build those
# read the ingress paths 130 ps better than the rerouted and extracted result (+20.1 against
# -113.8 ps at SS), so setup repair here keeps TOP_ECO_SETUP_MARGIN ps in hand: 40 ps in the first
# pass, whose route from the guides moves every net anyway, and 60 ps in the second, where only
# the changed nets carry estimates (top.mk).
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_ECO_SETUP_MARGIN)
repair_timing_helper -setup
if {[llength $::env(TOP_HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
}
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 3 "eco: hold repair stopped: $message"
}
report_figures repaired "extracted, with global route estimates on the changed nets"

# A crossing of the upper row of lanes that the repair made, with a new buffer at the driver's end,
# gets a BUFx12f there and the upper layers (crossing_nets.tcl); the legalization and the route
# below take the resized cells as any other changed cell.
crossing_nets::upper_layers 1 0

# Legalization
# Only new, resized and moved cells may move. Every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [cell_state $inst] 0] eq [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each cell that may move keeps one site free on either side, so that a moved cell does not take
# the pin access of its neighbours. On the bounded-wire build the router stopped with DRT-1231
# (u_egress.g_lane[4].u_lane.held[26] D without an access point) with and without this padding;
# see the retry below.
set padded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
utl::report "eco: $padded cells that may move keep a site free on either side"
# A cell that grew can find no gap between locked neighbours in a full row (DPL-0036), and then
# every cell is freed for a second legalization.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 5 "eco: legalization around the locked cells failed ($message), every cell freed"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires to reroute
# Every net on a new, removed, changed or moved cell loses its wire. The router picks a cell's pin
# access together with its neighbours in the row, and on ASAP7 an ECO's route can stop with
# DRT-1231 on nets that it did not touch, so the nets of the cells beside a new or moved cell lose
# their wires too.
set changed_nets {}
set moved {}
set states [cell_states]
dict for {name state} $before {
  if {![dict exists $states $name] || [dict get $states $name] ne $state} {
    foreach {pin net} [lindex $state 1] {
      dict set changed_nets $net 1
    }
  }
}
dict for {name state} $states {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach {pin net} [lindex $state 1] {
      dict set changed_nets $net 1
    }
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend moved [$block findInst $name]
  }
}

set gap [ord::microns_to_dbu 0.25]
set bin [ord::microns_to_dbu 2.0]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend rows "[$box yMin] $x" $inst
  }
}
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $gap}]
  set right [expr {[$box xMax] + $gap}]
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    if {![dict exists $rows "[$box yMin] $x"]} {
      continue
    }
    foreach other [dict get $rows "[$box yMin] $x"] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMax] < $left || [$other_box xMin] > $right} {
        continue
      }
      foreach {pin net} [lindex [cell_state $other] 1] {
        if {![dict exists $changed_nets $net]} {
          dict set changed_nets $net 1
          incr neighbours
        }
      }
    }
  }
}

set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "eco: [llength $moved] new, resized or moved cells, wires of $destroyed nets destroyed\
  ($neighbours nets beside them)"

log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set congestion_report $::env(REPORTS_DIR)/congestion_eco.rpt
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  utl::warn FLW 10 "eco: the incremental global route left overflow, listed in $congestion_report"
}

# Detailed routing, with the flow's own hook and arguments
source_step_tcl PRE DETAIL_ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# Should the router still find a pin without access (DRT-1231), that pin's net loses its wire and
# the route runs once more. The router gives DRT-1231 in a worker where a wire of the net reaches
# into the pin's shape inside the worker's box while every access point of the pin lies outside
# it. On the bounded-wire build the stopping pin's kept M2 wire ends on its preferred access point
# 7.75 nm inside the pin's left edge, so a box edge between the two would stop the route there; a
# wire routed anew for that net need not end there. On the bounded-wire build the same pin
# (u_egress.g_lane[4].u_lane.held[26] D) stopped the route again after that, in three runs, but
# the pattern that read the pin's name then matched only its first letter (a non-greedy quantifier
# makes the whole expression non-greedy in Tcl), so no wire was destroyed. The first stop now
# destroys the wires of every net on the cells around the pin; a second stop destroys every
# signal wire and routes the whole design from its global route guides.
# The repaired, legalized and globally routed database, for reading a stop of the route
log_cmd write_db $::env(RESULTS_DIR)/6_eco_placed.odb
# With TOP_ECO_ROUTE_ALL, every signal wire is destroyed and the whole design is routed from its
# global route guides. On the bounded-wire build the incremental route stopped with DRT-1231 in
# each of five runs, always in its third pass, on three different pins (the retry's new wire for
# the first pin's net let the route on to another), while the route from the guides passed.
set attempt 0
if {$::env(TOP_ECO_ROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::report "eco: the wires of all $cleared signal nets destroyed, routing from the guides"
  set attempt 2
}
while {1} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $route_log]
  if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt >= 2} {
    error $message
  }
  incr attempt
  if {$attempt == 1} {
    # A new wire for the stopping pin's net alone let the route of the bounded-wire build on to
    # the next such pin, so every net with a pin on a cell within 5 um of the
    # stopping pin's cell loses its wire: the kept wires that end on old access points there go
    # together, and the route picks the access of those cells anew, as in a route from the guides.
    set reach [ord::microns_to_dbu 5.0]
    set stopped {}
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL"} {
        lappend stopped [[$iterm getInst] getBBox]
      }
    }
    set cleared 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set near 0
      foreach pin_box $stopped {
        if {[$box xMax] >= [$pin_box xMin] - $reach && [$box xMin] <= [$pin_box xMax] + $reach
            && [$box yMax] >= [$pin_box yMin] - $reach && [$box yMin] <= [$pin_box yMax] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    utl::warn FLW 4 "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, the wires of $cleared nets\
      on cells within 5 um of them destroyed, routing again"
  } else {
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 7 "eco: DRT-1231 again on [expr {[llength $pins] / 2}] pins, the wires of all\
      $cleared signal nets destroyed, routing from the guides"
  }
}

# Antennas, repaired as in the flow's route stage
set rounds 0
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
    && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
}
while {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log] && $rounds > 0
       && [repair_antennas]} {
  log_cmd detailed_route {*}$route_args
  incr rounds -1
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
utl::report "eco: detailed route left [drt::detailed_route_num_drvs] violations"

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_figures after "extracted on untouched nets and estimated on changed ones, until the final\
  report extracts them again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
