# Copy of the top's database with one floorplan fault, for the check's bad runs

# FAULT_KIND is pins (two neighbouring north pins trade places), lane (the second lane of the
# south row moves 2 um east, so its channels become unequal and one exceeds 12 um) or channel (one
# logic cell of the spine moves into the channel west of that lane)
set kind $::env(FAULT_KIND)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
}

if {$kind eq "pins"} {
  set first [$block findBTerm {ingress_data[0]}]
  set second [$block findBTerm {ingress_data[1]}]
  lassign [centre $first] x1 y1 layer width height
  lassign [centre $second] x2 y2
  place_pin -pin_name {ingress_data[0]} -layer $layer -location [list $x2 $y2] -pin_size [list $width $height]
  place_pin -pin_name {ingress_data[1]} -layer $layer -location [list $x1 $y1] -pin_size [list $width $height]
  puts "fault: ingress_data\[0\] and ingress_data\[1\] swapped"
} elseif {$kind eq "lane"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cwe_lane"} {
      lappend lanes [list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin]]
    }
  }
  set south [lindex [lsort -integer -index 1 $lanes] 0 1]
  set row [lsort -integer -index 2 [lsearch -all -inline -index 1 $lanes $south]]
  set inst [lindex $row 1 0]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  $inst setPlacementStatus FIRM
  puts "fault: [$inst getName] moved 2 um east"
} elseif {$kind eq "channel"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cwe_lane"} {
      lappend lanes [list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin]]
    }
  }
  set south [lindex [lsort -integer -index 1 $lanes] 0 1]
  set row [lsort -integer -index 2 [lsearch -all -inline -index 1 $lanes $south]]
  set west [[lindex $row 0 0] getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^u_egress} [$inst getName]]} {
      break
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$west xMax] + [$block getDbUnitsPerMicron]}] \
    [expr {[$west yMin] + 20 * [$block getDbUnitsPerMicron]}]
  puts "fault: [$inst getName] moved into the channel east of [[lindex $row 0 0] getName]"
} else {
  puts "fault: unknown FAULT_KIND '$kind'"
  exit 1
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
