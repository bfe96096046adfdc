# Placement areas of the top's own cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The spine lies between the rows of lanes, and the north strip above row 1
set lane_tops {}
set lane_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
    lappend lane_bottoms [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set spine_bottom [tcl::mathfunc::min {*}$lane_tops]
set spine_top [tcl::mathfunc::max {*}$lane_bottoms]
set strip_bottom [tcl::mathfunc::max {*}$lane_tops]

# North cells: the port modules (port registers, skid buffer and output queue) and every cell on
# a north pin's net, such as the reset gates of ingress_ready and egress_valid
set north_cells [dict create]
foreach inst [$block getInsts] {
  foreach module $::env(TOP_NORTH_MODULES) {
    if {[string first "$module." [$inst getName]] == 0} {
      dict set north_cells [$inst getName] $inst
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ingress|egress)_} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      dict set north_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# Synthesis flattens the logic between the port registers and names its gates anew, so those
# gates are found by connection: a gate that only north cells feed, directly or through such
# gates, and that only feeds north cells, directly or through such gates, joins them. Left in the
# spine, the egress port's read mux and the ingress skid logic crossed the upper row of lanes
# twice for every bit, and global routing overflowed over the lanes.
proc north_pin {bterm} {
  return [regexp {^(ingress|egress)_} [$bterm getName]]
}
proc grow {direction north_cells} {
  set block [ord::get_db_block]
  set grown [dict create]
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $grown $name] || [dict exists $north_cells $name] || [[$inst getMaster] isBlock]
          || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      set connected 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "forward") != [$iterm isInputSignal]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set inside [expr {$inside && [north_pin $bterm]}]
          incr connected
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($direction eq "forward") == [$other isInputSignal]} {
            continue
          }
          set neighbour_name [$neighbour getName]
          set inside [expr {$inside && ([dict exists $north_cells $neighbour_name] || [dict exists $grown $neighbour_name])}]
          incr connected
        }
      }
      if {$inside && $connected} {
        dict set grown $name $inst
        incr added
      }
    }
  }
  return $grown
}
set fed_by_north [grow forward $north_cells]
set feeding_north [grow backward $north_cells]
set joined 0
dict for {name inst} $fed_by_north {
  if {[dict exists $feeding_north $name]} {
    dict set north_cells $name $inst
    incr joined
  }
}
utl::report "North strip: $joined gates between north cells join them"

# A gate that only north cells feed and that feeds a north cell as well as spine cells joins them
# too. Left in the spine, such a gate put a round trip across the upper row of lanes on a north
# path: on the closure build the OR of the ingress port's pin_valid and ready_delayed sat in the
# spine, and position[5] missed setup by 113.8 ps after routing. Such a gate is taken only when one
# of its loads is a north cell, so the spine's cones that the port registers feed stay there.
set reaching 0
set added 1
while {$added} {
  set added 0
  dict for {name inst} $fed_by_north {
    if {[dict exists $north_cells $name]} {
      continue
    }
    set feeds_north 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [dict exists $north_cells [[$other getInst] getName]]} {
          set feeds_north 1
        }
      }
    }
    if {$feeds_north} {
      dict set north_cells $name $inst
      incr reaching
      incr added
    }
  }
}
utl::report "North strip: $reaching gates fed by north cells that also feed one join them"

# Fences: port registers in the north strip, every other cell of the top in the spine. Lane rows,
# channels and margins keep their rows but get no cell, since every cell belongs to a fence. (Placement
# blockages there would make the global placer count them into each fence's area and stop.)
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::report "Fence $name: [llength $cells] cells in ([join $box {, }])"
}

set spine_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $north_cells [$inst getName]]} {
    lappend spine_cells $inst
  }
}
fence north_strip [list $core_left $strip_bottom $core_right $core_top] [dict values $north_cells]
fence spine [list $core_left $spine_bottom $core_right $spine_top] $spine_cells
