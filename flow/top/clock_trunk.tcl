# Core clock trunk: a balanced tree of placed buffers from the root mux to seven taps, under which
# the tree builder works on its own

source $::env(TOP_FLOW_DIR)/clock_common.tcl

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_segment [ord::microns_to_dbu $::env(TOP_TRUNK_SEGMENT)]

# Floorplan points
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  return [lindex [$region getBoundaries] 0]
}
set spine [region_box spine]
set strip [region_box north_strip]
set spine_middle [expr {([$spine yMin] + [$spine yMax]) / 2}]
set strip_middle [expr {([$strip yMin] + [$strip yMax]) / 2}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Lane clock pins by column, west to east; the two lanes of a column face each other across
# the spine
set lane_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm core_clk]
    set box [$pin getBBox]
    dict lappend lane_pins [expr {([$box xMin] + [$box xMax]) / 2}] $pin
  }
}
set columns [lsort -integer [dict keys $lane_pins]]
if {[llength $columns] != 4} {
  error "clock_trunk: lane clock pins in [llength $columns] columns, and the trunk has taps for 4"
}

# Channels between columns 0 and 1 and between 2 and 3 lead up to the north strip
proc channel_between {west east} {
  set west_edge 0
  set east_edge 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_box [[$inst findITerm core_clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pin_x == $west} {
      set west_edge [$box xMax]
    } elseif {$pin_x == $east} {
      set east_edge [$box xMin]
    }
  }
  return [expr {($west_edge + $east_edge) / 2}]
}

# Trunk buffers sit at their point and join the spine or north strip fence when the cells are
# next legalized (groups.tcl)
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers in a channel stand on a legal site there and are fixed, since the channels belong to
# no fence and the legalizer would move them into one
proc fix_in_channel {inst} {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set site [$row getSpacing]
    # The orientation first: turning a placed cell moves it, so the place is set after it
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + ($x - $origin) / $site * $site}] [$box yMin]
    if {[[$inst getBBox] yMin] != [$box yMin] || [$inst getOrient] ne [$row getOrient]} {
      error "clock_trunk: [$inst getName] is not on its row"
    }
    $inst setPlacementStatus FIRM
    return
  }
  error "clock_trunk: no row under [$inst getName]"
}

# A run of wire from one trunk point to the next, with repeaters no more than a segment apart.
# The last buffer stands at the far point.
proc trunk_run {name from_x from_y to_x to_y input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set pieces [expr {max(1, int(ceil(double($length) / $::trunk_segment)))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set x [expr {round($from_x + $share * ($to_x - $from_x))}]
    set y [expr {round($from_y + $share * ($to_y - $from_y))}]
    set suffix [expr {$piece == $pieces ? "" : "_$piece"}]
    set net [trunk_buffer $name$suffix $x $y $net]
  }
  return $net
}

# Clock gates beside their registers, at the median of their clock pins, so that a gated branch
# starts where its registers are
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    incr gates_moved
  }
}
utl::report "clock_trunk: $gates_moved clock gates moved to their registers"

# Lockup latches at the lanes' scan inputs take the ungated clock. Stitching hangs each on the
# clock of the last top flop of its chain, often a gated net whose registers lie 200 um away, and
# the latch then stretches that gate's tree. In shift every gate passes the clock, so the edge is
# the same.
set root_net [$block findNet core_clock]
set latches_moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_*_lane [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set driver [tree_driver [$clock getNet]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    $clock disconnect
    $clock connect $root_net
    incr latches_moved
  }
}
utl::report "clock_trunk: $latches_moved lane lockup latches moved from gated nets to the core clock"

# Root: the mux output drives one buffer beside it
set root_driver ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver $iterm
  }
}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
lassign [[$root_driver getInst] getLocation] root_x root_y

# Trunk: root to the middle, then halves, then the four lane columns and the two north halves
set west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set middle [expr {($west + $east) / 2}]
set trunk_start [trunk_buffer clock_trunk_root $root_x $spine_middle $root_net]
set middle_net [trunk_run clock_trunk_middle $root_x $spine_middle $middle $spine_middle $trunk_start]
set taps {}
foreach half {west east} half_x [list $west $east] pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_net [trunk_run clock_trunk_$half $middle $spine_middle $half_x $spine_middle $middle_net]
  foreach column $pair {
    set index [lsearch $columns $column]
    dict set taps column_$index [trunk_run clock_tap_column_$index $half_x $spine_middle $column $spine_middle $half_net]
  }
  foreach column $pair {
    set index [lsearch $columns $column]
    dict set taps lanes_column_$index [trunk_run clock_lanes_column_$index $half_x $spine_middle $column $spine_middle $half_net]
    dict set taps gates_column_$index [trunk_run clock_tap_gates_column_$index $half_x $spine_middle $column $spine_middle $half_net]
  }

  # North: up the channel between the half's two columns to its top, under the strip
  set channel [channel_between {*}$pair]
  set channel_top [expr {[$strip yMin] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set north_net [trunk_run clock_tap_north_$half $channel [$spine yMax] $channel $channel_top $half_net]
  dict set taps north_$half $north_net

  # The strip's clock gates stand together under their registers, and a buffer of their own beside
  # the registers' tap drives them directly, without a tree above them
  set channel_net [[[$block findInst clock_tap_north_${half}_1] findITerm Y] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict set taps gates_north_$half [trunk_buffer clock_tap_gates_north_$half $channel \
    [expr {$channel_top - 2 * $row_height}] $channel_net]
  foreach inst [$block getInsts] {
    if {[regexp "^clock_tap_(gates_)?north_$half" [$inst getName]]} {
      fix_in_channel $inst
    }
  }
}

# Sinks to taps: north strip cells to their port's half, lane pins to their column, spine cells to
# the nearest column
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_trunk_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[$inst isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[$inst isBlock]} {
    set tap lanes_column_[lsearch $columns $x]
  } elseif {$y >= [$strip yMin]} {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates_" : ""}]
    if {[string match u_ingress.* [$inst getName]]} {
      set half west
    } elseif {[string match u_egress.* [$inst getName]]} {
      set half east
    } else {
      set half [expr {$x < $die_middle ? "west" : "east"}]
    }
    set tap ${kind}north_$half
  } else {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates_" : ""}]
    set nearest 0
    foreach column $columns {
      if {abs($column - $x) < abs([lindex $columns $nearest] - $x)} {
        set nearest [lsearch $columns $column]
      }
    }
    set tap ${kind}column_$nearest
  }
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
  dict incr counts $tap
}
dict for {tap net} $taps {
  if {![dict exists $counts $tap]} {
    set driver [[$net getFirstOutput] getInst]
    utl::report "clock_trunk: tap $tap has no sinks and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict unset taps $tap
    continue
  }
  utl::report "clock_trunk: tap $tap, [dict get $counts $tap] sinks"
}

# The tree builder works below the taps only. Gated nets get a tree only if named, and so does
# the ring clock.
set tree_nets {}
dict for {tap net} $taps {
  if {![string match lanes_* $tap] && ![string match gates_north_* $tap]} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets ring_clock
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
utl::report "clock_trunk: [llength $tree_nets] nets for the tree builder"

detailed_placement
