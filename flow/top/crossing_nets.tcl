# Nets across the upper row of lanes
#
# A net with pins both in the spine and in the north strip crosses the upper row of lanes, about
# 116 um without a cell row, where no repeater can stand. Left to the resizer, such a net got its
# wire buffers at the nearest legal places, that is at one end, often a BUFx2, and the router took
# the vertical run through a channel between the lane columns on M3, the vertical layer of highest
# resistance (36.3 ohm/um in the kit's wire model, against 12.5 on M7). Every slew miss of the
# repaired and routed top sat at the far end of such a net: 29 pins at SS on the database of the
# ECO's second pass, and 9 on the third's, where the pass had put those 29 nets on the upper
# layers and its own repair had buffered 8 more crossings so (runs/cwe_top_closure.rst, "Slew
# after the second pass" and "Third ECO pass").
#
# Each crossing is therefore made a net of its own before the placement's repair, which runs
# straight up one of the three channels between the lane columns. A BUFx12f in the first rows at
# the channel's mouth on the driver's side drives it, and a buffer at the other mouth takes it and
# drives the far loads, unless they are few and near that mouth, in which case the crossing net
# reaches them itself. The channel is the one that gives the driver and the far loads the least
# way along the spine and the strip. That way is then on the nets before and after the crossing,
# where rows stand and the resizer buffers. The crossing nets are marked in the database, and
# every repair_design of the flow and the ECO leaves them alone (set_dont_touch for its run only).
# They stay free for repair_timing: with the nets untouchable, its pin swaps stopped the tree step
# with ODB-0372 on a crossing net's load, and with the buffers untouchable, repair_design stopped
# with RSZ-3006 on the driver's net. Before global routing the channels lose M2 to M4
# (route_setup.tcl), so that the vertical run lies on M5 or M7, and each crossing net is typed
# CLOCK, which gives it the clock nets' layer range, M4 to M7, where the global router reads it.
# A crossing that repair_timing has made since, with a new buffer at the driver's end, is marked
# then and its buffer made a BUFx12f.
#
# Two earlier forms failed at the first build. With the two buffers straight above and below the
# driver, the global router still took 198 of the 635 crossing nets through a channel, on M3 with
# M2 along the spine and the strip (754 ps of slew at SS on its estimate at one load), despite
# the CLOCK type. With the far buffer under the far loads, the crossing net from scan_in[7] at the
# west edge ran 400 um along the strip to its load, unbuffered (1.9 ns of slew at placement).
#
# Clock tree nets (clock_nets.tcl) and nets on a port are left alone: the tree has its own trunk
# and rule, and the ports' nets their own buffers (ports.tcl).

source $::env(TOP_FLOW_DIR)/clock_nets.tcl

namespace eval crossing_nets {
  # The property that marks a crossing net in the database, so that later stages find it
  variable mark cwe_crossing
  variable drive_cell BUFx12f_ASAP7_75t_L
  # The far buffer is left out when the crossing has at most this many far loads, each within
  # this many um of the place where it would stand
  variable direct_loads 4
  variable direct_reach 20.0
  # Buffers stand this far (um) from the lanes' edge, inside the first rows
  variable edge_gap 2.5
}

# The upper row of lanes: its bottom (the spine's top), its top (the north strip's bottom), its
# middle, and the channels between its columns as {left right} pairs, in DBU
proc crossing_nets::geometry {} {
  set block [ord::get_db_block]
  set bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [[$inst getBBox] yMin]
      if {$bottom eq "" || $y > $bottom} {
        set bottom $y
      }
    }
  }
  if {$bottom eq ""} {
    error "crossing_nets: the design holds no lanes"
  }
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $bottom} {
      set box [$inst getBBox]
      lappend upper [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set upper [lsort -integer -index 0 $upper]
  set top [lindex $upper 0 2]
  set channels {}
  for {set index 0} {$index < [llength $upper] - 1} {incr index} {
    lappend channels [list [lindex $upper $index 1] [lindex $upper [expr {$index + 1}] 0]]
  }
  if {[llength $channels] != 3} {
    error "crossing_nets: [llength $upper] lanes in the upper row, 3 channels expected"
  }
  return [dict create spine_top $bottom strip_bottom $top middle [expr {($bottom + $top) / 2}] \
    channels $channels]
}

proc crossing_nets::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The signal nets with pins both below and above the middle of the upper row of lanes, as a list
# of {net driver far_loads}, where the far loads are the input pins on the other side from the
# driver
proc crossing_nets::crossings {geometry} {
  set block [ord::get_db_block]
  set clock_roots {}
  foreach name {core_clock ring_clock} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend clock_roots $net
    }
  }
  set clock_nets {}
  foreach net [clock_net_tree $clock_roots] {
    dict set clock_nets [$net getName] 1
  }
  set middle [dict get $geometry middle]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]
        || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {$driver eq "" || ![llength $inputs]} {
      continue
    }
    set driver_north [expr {[lindex [pin_xy $driver] 1] > $middle}]
    set far {}
    foreach iterm $inputs {
      if {([lindex [pin_xy $iterm] 1] > $middle) != $driver_north} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far]
    }
  }
  return $found
}

# The timing network's pin, instance and net for a database object
proc crossing_nets::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "crossing_nets: no timing pin $name"
  }
  return $pin
}
proc crossing_nets::sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "crossing_nets: no timing net [$net getName]"
  }
  return $found
}
proc crossing_nets::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "crossing_nets: net [$net getName] has no driver"
}

proc crossing_nets::is_marked {net} {
  variable mark
  return [expr {[odb::dbIntProperty_find $net $mark] ne "NULL"}]
}

# Makes each crossing a net of its own between the two edges of the upper row of lanes. Returns
# the number of crossings made.
proc crossing_nets::separate {} {
  variable mark
  variable drive_cell
  variable direct_loads
  variable direct_reach
  variable edge_gap
  set geometry [geometry]
  set gap [ord::microns_to_dbu $edge_gap]
  set spine_y [expr {[dict get $geometry spine_top] - $gap}]
  set strip_y [expr {[dict get $geometry strip_bottom] + $gap}]
  set reach [ord::microns_to_dbu $direct_reach]
  set column_pitch [ord::microns_to_dbu 1.0]
  set row_pair [ord::microns_to_dbu 0.54]
  set used {}
  set made 0
  set direct 0
  set kept 0
  foreach crossing [crossings $geometry] {
    lassign $crossing net driver far
    if {[is_marked $net]} {
      incr kept
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set far_x 0
    foreach iterm $far {
      incr far_x [lindex [pin_xy $iterm] 0]
    }
    set far_x [expr {$far_x / [llength $far]}]
    set channel_x ""
    foreach channel [dict get $geometry channels] {
      set middle_x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      set way [expr {abs($driver_x - $middle_x) + abs($far_x - $middle_x)}]
      if {$channel_x eq "" || $way < $best_way} {
        set channel_x $middle_x
        set best_way $way
      }
    }
    set driver_north [expr {$driver_y > [dict get $geometry middle]}]
    set near_y [expr {$driver_north ? $strip_y : $spine_y}]
    set far_y [expr {$driver_north ? $spine_y : $strip_y}]
    # The buffers at one mouth stand in 21 columns 1 um apart, row pair by row pair away from the
    # lanes, the same slot at both mouths
    set slot [expr {[dict exists $used $channel_x] ? [dict get $used $channel_x] : 0}]
    dict set used $channel_x [expr {$slot + 1}]
    set x [expr {$channel_x + ($slot % 21 - 10) * $column_pitch}]
    set depth [expr {($slot / 21) * $row_pair}]
    set near_xy [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$near_y + ($driver_north ? $depth : -$depth)}]]]
    set far_xy [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$far_y + ($driver_north ? -$depth : $depth)}]]]

    set far_pins [lmap iterm $far {sta_pin $iterm}]
    set far_together 1
    foreach iterm $far {
      lassign [pin_xy $iterm] x y
      if {abs($x - $channel_x) + abs($y - $far_y) > $reach} {
        set far_together 0
      }
    }
    insert_buffer -buffer_cell $drive_cell -load_pins $far_pins -location $near_xy \
      -buffer_name crossing_drive -net_name crossing_net
    set crossing_net [[lindex $far 0] getNet]
    if {[llength $far] > $direct_loads || !$far_together} {
      set loads [llength $far]
      set take_cell [expr {$loads <= 4 ? "BUFx4f_ASAP7_75t_L" : $loads <= 16 ? "BUFx8_ASAP7_75t_L" : $drive_cell}]
      insert_buffer -buffer_cell $take_cell -load_pins $far_pins -location $far_xy \
        -buffer_name crossing_take -net_name crossing_branch
    } else {
      incr direct
    }
    odb::dbIntProperty_create $crossing_net $mark 1
    incr made
  }
  utl::report "crossing_nets: $made nets across the upper row of lanes made nets of their own\
    up the channels ([expr {$made - $direct}] with a buffer at each mouth, $direct reaching their far loads\
    directly), $kept kept from before"
  return $made
}

# Holds the marked crossing nets untouchable during one repair_design, and frees them after it
proc crossing_nets::hold {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_marked $net]} {
      lappend held [sta_net $net]
    }
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  return $held
}
proc crossing_nets::release {held} {
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# Marks the crossings that repair_timing has made since the placement's repair, gives a crossing
# driven by a buffer smaller than the drive cell that cell, and gives each crossing net the clock
# nets' layer range. With resize 0 it only counts and names the small drivers, and with legalize 1
# it legalizes after resizing. Before global routing the flow calls it with both (route_setup.tcl).
# The ECO calls it without either before its snapshot, since a cell changed then would be neither
# legalized nor routed again, and with resize alone after its repair, whose legalization and
# route follow. A crossing driven by another cell than a buffer is named in a warning.
proc crossing_nets::upper_layers {resize legalize} {
  variable mark
  variable drive_cell
  set moved 0
  set marked 0
  set resized 0
  set weak {}
  set unbuffered {}
  foreach crossing [crossings [geometry]] {
    lassign $crossing net driver far
    if {![is_marked $net]} {
      odb::dbIntProperty_create $net $mark 1
      incr marked
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master match size vt]} {
      if {$size < 12 && !$resize} {
        lappend weak [$inst getName]
      } elseif {$size < 12} {
        replace_cell [$inst getName] [regsub {_[A-Z]+$} $drive_cell _$vt]
        incr resized
      }
    } elseif {![string match crossing_drive* [$inst getName]]} {
      lappend unbuffered [$net getName]
    }
    $net setSigType CLOCK
    incr moved
  }
  if {$resized && $legalize} {
    detailed_placement
  }
  utl::report "crossing_nets: $moved crossing nets on M4 to M7, $marked of them marked now,\
    $resized drivers made [regsub {_ASAP7.*} $drive_cell {}], [llength $unbuffered] driven by another cell than a buffer"
  if {[llength $weak]} {
    utl::warn FLW 21 "crossing_nets: [llength $weak] crossings driven by a buffer smaller than\
      [regsub {_ASAP7.*} $drive_cell {}], left as they are: [join [lrange $weak 0 19] {, }]"
  }
  if {[llength $unbuffered]} {
    utl::warn FLW 20 "crossing_nets: crossings without a buffer as driver: [join [lrange $unbuffered 0 19] {, }]"
  }
}
