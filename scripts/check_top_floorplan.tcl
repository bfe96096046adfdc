# Placed or routed top against the floorplan targets of the specification

# The top's outline follows from the lane's. With the lane's core held to 1.2 +- 0.03 at the
# specification's height, four lanes across and the fixed 62 um of margin, spine and north strip
# give 2.01 to 2.10, so 2:1 is held to within 0.1. Lanes snap to the 48 nm pitch across and to
# the 0.27 um row height up, which sets the other tolerances.
set targets {
  aspect 2.0
  aspect_tolerance 0.1
  lanes 8
  lanes_per_row 4
  row_orients {MX R0}
  channel_max_um 12.0
  edge_max_um 12.0
  snap_x_um 0.048
  snap_y_um 0.27
  north_layer M5
  west_layer M4
  top_layer M7
  strap_layers {M7 M8 M9}
  withdrawn {fakeram_256x64 fakeram7_256x64}
}

# openroad passes no arguments to a script, so the inputs come in CHECK_ODB and CHECK_PINS
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set pin_order [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$root/constraints/cwe_top.pins"}]
foreach {what file} [list database $database "pin order file" $pin_order] {
  if {$file eq "" || ![file exists $file]} {
    puts "check_top_floorplan: FAIL no $what '$file'"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
puts "check_top_floorplan: [$block getName] from $database"

proc result {ok text} {
  upvar failures failures
  if {$ok} {
    puts "check_top_floorplan: ok   $text"
  } else {
    puts "check_top_floorplan: FAIL $text"
    incr failures
  }
}

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# Flow settings
set settings [dict create]
set stream [open [file join $root flow top config.mk]]
while {[gets $stream line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $targets top_layer]}] \
  "flow routes up to [dict get $settings MAX_ROUTING_LAYER]"
result [expr {[dict get $settings TOP_CHANNEL] <= [dict get $targets channel_max_um]}] \
  "flow channel [dict get $settings TOP_CHANNEL] um"
result [expr {[dict get $settings TOP_EDGE_MARGIN] <= [dict get $targets edge_max_um]}] \
  "flow edge margin [dict get $settings TOP_EDGE_MARGIN] um"

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - [dict get $targets aspect]) <= [dict get $targets aspect_tolerance]}] \
  [format "die %.3f x %.3f um, width to height %.3f" $die_width $die_height $aspect]

# Macros: eight lanes of one master and nothing else
set lanes {}
set others {}
set withdrawn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in [dict get $targets withdrawn]} {
    incr withdrawn
  }
  if {[$master getName] eq "cwe_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
result [expr {$withdrawn == 0}] "$withdrawn instances of [join [dict get $targets withdrawn] { or }]"
result [expr {[llength $lanes] == [dict get $targets lanes]}] "[llength $lanes] instances of cwe_lane"
result [expr {[llength $others] == 0}] \
  "[llength $others] other macros[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}]"
if {[llength $lanes] == 0} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}

set not_fixed {}
foreach inst $lanes {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend not_fixed "[$inst getName] [$inst getPlacementStatus]"
  }
}
result [expr {[llength $not_fixed] == 0}] \
  "lanes fixed[expr {[llength $not_fixed] ? ", except $not_fixed" : ""}]"

# Rows: lanes that share a bottom edge, north row first, each sorted west to east
set rows [dict create]
foreach inst $lanes {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer -decreasing [dict keys $rows]]
set row_list {}
foreach key $row_keys {
  lappend row_list [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [dict get $rows $key]]
}
set row_sizes [lmap row $row_list {llength $row}]
set expected_rows [expr {[dict get $targets lanes] / [dict get $targets lanes_per_row]}]
result [expr {[llength $row_list] == $expected_rows && [lsort -unique $row_sizes] == [dict get $targets lanes_per_row]}] \
  "lanes in [llength $row_list] rows of [join $row_sizes {, }]"

# Columns line up, and orientation puts each row's pin edge on the spine
set columns [lmap inst [lindex $row_list 0] {[$inst getBBox] xMin}]
foreach row $row_list orient [dict get $targets row_orients] number {1 2} {
  if {$row eq ""} {
    continue
  }
  set row_columns [lmap inst $row {[$inst getBBox] xMin}]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  result [expr {$row_columns eq $columns}] "row $number columns at [lmap x $row_columns {um $x}] um"
  result [expr {$orients eq $orient}] "row $number [join $orients {, }]: [join [lmap inst $row {$inst getName}] {, }]"
}

# Signal pins of each lane lie on its spine side
set spine_bottom [[[lindex $row_list end 0] getBBox] yMax]
set spine_top [[[lindex $row_list 0 0] getBBox] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set facing_away {}
foreach inst $lanes {
  set box [$inst getBBox]
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins_y [expr {$count ? $sum_y / $count : $centre}]
  if {$count == 0 || ($pins_y - $centre) * ($spine_middle - $centre) <= 0} {
    lappend facing_away [$inst getName]
  }
}
result [expr {[llength $facing_away] == 0}] \
  "lane pins face the spine[expr {[llength $facing_away] ? ", except on $facing_away" : ""}]"

# Channels between neighbours in a row, and margins to the die edge
set channels {}
set plain_boxes {}
foreach row $row_list {
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}]] getBBox]
    set east [[lindex $row $i] getBBox]
    lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
    lappend plain_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
result [expr {$widest <= [dict get $targets channel_max_um] + 1e-6}] \
  [format "%d channels, widest %.3f um" [llength $channels] $widest]
result [expr {$widest - $narrowest <= [dict get $targets snap_x_um] + 1e-6}] \
  [format "channels equal within %.3f um (%.3f to %.3f)" [dict get $targets snap_x_um] $narrowest $widest]

set west_margin [um [expr {[[[lindex $row_list 0 0] getBBox] xMin] - [$die xMin]}]]
set east_margin [um [expr {[$die xMax] - [[[lindex $row_list 0 end] getBBox] xMax]}]]
set south_margin [um [expr {[[[lindex $row_list end 0] getBBox] yMin] - [$die yMin]}]]
foreach edge {west east south} {
  set margin [set ${edge}_margin]
  result [expr {$margin >= 0 && $margin <= [dict get $targets edge_max_um]}] [format "%s margin %.3f um" $edge $margin]
}

# Spine and north strip as the flow sizes them
set spine [um [expr {$spine_top - $spine_bottom}]]
set strip [um [expr {[$die yMax] - [[[lindex $row_list 0 0] getBBox] yMax]}]]
foreach {name value key} [list spine $spine TOP_SPINE_HEIGHT "north strip" $strip TOP_NORTH_STRIP] {
  result [expr {abs($value - [dict get $settings $key]) <= [dict get $targets snap_y_um] + 1e-6}] \
    [format "%s %.3f um high, set to %s" $name $value [dict get $settings $key]]
}

# Plain channels: no logic cell in them. The clock trunk climbs the channel between each half's
# two lane columns to the north strip, so its buffers there are the only cells allowed.
set in_channels {}
set trunk_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {^clock_tap_(gates_)?north_(west|east)} [$inst getName]]} {
    incr trunk_cells
    continue
  }
  set box [$inst getBBox]
  foreach plain $plain_boxes {
    lassign $plain x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend in_channels [$inst getName]
      break
    }
  }
}
result [expr {[llength $in_channels] == 0}] \
  "[llength $in_channels] logic cells in the channels[expr {[llength $in_channels] ? ": [lrange $in_channels 0 4]" : ""}] (clock trunk buffers left out: $trunk_cells)"

# Pins: each where the order file puts it, in file order along its edge
set listed [dict create north {} west {}]
set stream [open $pin_order]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  dict lappend listed $edge $name
}
close $stream

set north [dict get $listed north]
set first_egress [lsearch -glob $north egress_*]
set last_ingress [lindex [lsearch -all -glob $north ingress_*] end]
set north_names [lsort [concat [lsearch -all -inline -glob $north ingress_*] [lsearch -all -inline -glob $north egress_*]]]
set interface_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ingress|egress)_} [$bterm getName]]} {
    lappend interface_ports [$bterm getName]
  }
}
result [expr {$north_names eq [lsort [dict get $listed north]] && $north_names eq [lsort $interface_ports] \
  && $last_ingress < $first_egress}] \
  "order file puts the [llength $interface_ports] ingress and egress ports on the north edge, ingress first"

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set listed_count [expr {[llength $north] + [llength [dict get $listed west]]}]
result [expr {$listed_count == $signal_pins}] "order file lists $listed_count of $signal_pins signal pins"

foreach edge {north west} {
  set layer [dict get $targets ${edge}_layer]
  set misplaced {}
  set positions {}
  foreach name [dict get $listed $edge] {
    set bterm [$block findBTerm $name]
    set where ""
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set on_edge [expr {$edge eq "north" ? [$shape yMax] == [$die yMax] : [$shape xMin] == [$die xMin]}]
          if {$on_edge && [[$shape getTechLayer] getName] eq $layer} {
            set where [expr {$edge eq "north" ? [$shape xMin] + [$shape xMax] : [$shape yMin] + [$shape yMax]}]
          }
        }
      }
    }
    if {$where eq "" || ($edge eq "west" && ($where < 2 * $spine_bottom || $where > 2 * $spine_top))} {
      lappend misplaced $name
    } else {
      lappend positions [list $name $where]
    }
  }
  result [expr {[llength $misplaced] == 0}] \
    "[llength $positions] pins on the $edge edge on $layer[expr {$edge eq "west" ? " at the spine" : ""}][expr {[llength $misplaced] ? ", not $misplaced" : ""}]"

  # Order along the edge, west to east or south to north
  set sorted [lmap pair [lsort -integer -index 1 $positions] {lindex $pair 0}]
  set placed_order [lmap pair $positions {lindex $pair 0}]
  set out_of_order {}
  foreach expected $placed_order actual $sorted {
    if {$expected ne $actual} {
      lappend out_of_order "$actual where $expected belongs"
    }
  }
  set shared [expr {[llength $positions] - [llength [lsort -unique -index 1 $positions]]}]
  result [expr {[llength $out_of_order] == 0 && $shared == 0}] \
    "$edge pins in file order[expr {[llength $out_of_order] ? ", [llength $out_of_order] out of place: [lrange $out_of_order 0 3]" : ""}][expr {$shared ? ", $shared sharing a place" : ""}]"
}

# Power grid up to M9
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set missing {}
  foreach layer [dict get $targets strap_layers] {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  result [expr {[llength $missing] == 0}] \
    "$supply straps on [expr {[llength $layers] ? $layers : {no layer}}][expr {[llength $missing] ? ", none on $missing" : ""}]"
}

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
