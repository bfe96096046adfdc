# Reroute around the markers that a routed ECO database kept, written as the fill stage of its own variant

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {TOP_ROUTED TOP_ROUTED_DRC} {
  if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
    error "eco_reroute: $name must name an existing file"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco_reroute: the routed database holds no global route guides"
}
log_cmd remove_fillers

# Markers
# The router's last report names each marker's nets and box. On the first ECO of the mended egress
# 423 markers stood still for 55 passes, in the densest part of the spine, so the wires of their
# nets and of every net on a cell within TOP_REROUTE_REACH um of a marker go, and the router
# picks those cells' pin access anew from the guides.
set report [open $::env(TOP_ROUTED_DRC)]
set text [read $report]
close $report
set boxes {}
set marked {}
foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend boxes [list $x0 $y0 $x1 $y1]
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source match name]} {
      dict set marked $name 1
    }
  }
}
if {![llength $boxes]} {
  error "eco_reroute: no marker in $::env(TOP_ROUTED_DRC)"
}
utl::report "eco_reroute: [llength $boxes] markers on [dict size $marked] nets"

set reach $::env(TOP_REROUTE_REACH)
set cleared {}
foreach name [dict keys $marked] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set cleared [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $reach}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $reach}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $reach}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $reach}]
  foreach marker $boxes {
    lassign $marker mx0 my0 mx1 my1
    if {$mx1 >= $x0 && $mx0 <= $x1 && $my1 >= $y0 && $my0 <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set cleared [$net getName] $net
        }
      }
      break
    }
  }
}
set destroyed 0
foreach net [dict values $cleared] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "eco_reroute: wires of $destroyed nets destroyed"

# Detailed routing, with the flow's own arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_reroute: the design has unrouted nets"
}
utl::report "eco_reroute: detailed route left [drt::detailed_route_num_drvs] violations"

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
