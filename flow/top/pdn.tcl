# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Lane centre lines and supply pin rows
set lane_master [[ord::get_db] findMaster cwe_lane]
set lane_centres {}
set pin_rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  lappend lane_centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach net {VDD VSS} {
    foreach geometry [[$inst findITerm $net] getGeometries] {
      set rect [lindex $geometry 1]
      set row [ord::dbu_to_microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      lappend pin_rows [expr {fmod($row - $core_y, 5.4)}]
    }
  }
}
set lane_centres [lsort -real -unique $lane_centres]

# M7: a VDD and a VSS strap 72 nm apart on every lane's centre line. The drop analysis draws a
# lane's current from the middle of each of its M6 pins, so a strap there keeps that current off
# the M6 pin. The pitch is the lane pitch over 14 (151.2 um over 14, 10.8 um), so the pairs repeat
# over every lane.
set lane_pitch [expr {[lindex $lane_centres 1] - [lindex $lane_centres 0]}]
set m7_pitch [expr {$lane_pitch / round($lane_pitch / 10.8)}]
set m7_offset [expr {fmod([lindex $lane_centres 0] - 0.308 - $core_x, $m7_pitch)}]

# M8: a VDD and a VSS strap every 5.4 um, one either side of the lanes' pin rows, so that no pin
# is more than 1.7 um of M7 from an M8 strap of its net
set pin_row [expr {[tcl::mathop::+ {*}$pin_rows] / [llength $pin_rows]}]
set m8_offset [expr {fmod($pin_row - 1.35 + 5.4, 5.4)}]

# M9: a strap of each net every 7.2 um. Every sixth one runs through a bump column, and since the
# VSS columns lie 32.4 um east of the VDD columns, VSS straps sit 3.6 um east of VDD straps.
source $::env(TOP_BUMPS)
set m9_offset [expr {fmod($bump_x0 - $core_x, 7.2)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch -starts_with POWER \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -starts_with POWER \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -starts_with POWER \
  -offset $m9_offset

# V6 cuts at 78 nm give 28 cuts a crossing and meet the deck's 45 nm spacing. pdngen's default
# puts them 34 nm apart. The default V8 array breaks the GDS wire rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 pins meet the M7 straps
define_pdn_grid -name lanes -macro -cells cwe_lane -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
