# Macro clock buffers, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Leaf buffers of the ungated register tree, found from the clock port down through the tree's
# buffers. Nets behind a clock gate are left out, since a macro fed from them would lose its clock
# whenever the gate is shut.
set root [[$block findBTerm core_clk] getNet]
set pending [list $root]
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        lassign [$buffer getLocation] x y
        lappend leaves [list $buffer $x $y]
      }
    }
  }
}
if {![llength $leaves]} {
  error "cts_repair: no leaf net found under core_clk"
}

# Macro leaf buffers
# A macro's clock pins on a register leaf slowed the edge at that leaf's far registers (62 ps at
# TT against a limit of 60). Each macro gets a tree buffer of its own instead, by its clock pins
# and just clear of the 2.16 um halo, fed from the parent of the nearest leaf so that it sits at
# the leaves' depth in the tree.
set clearance [expr {round(2.7 * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set buffer_width [$buffer_master getWidth]
set macro_pins {}
foreach entry $::lane_macro_clocks {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $pin_names]}]
  set pin_y [expr {$pin_y / [llength $pin_names]}]

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $clearance - $buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_core_clk]
  set net [odb::dbNet_create $block clknet_macro_${index}_core_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair: %s on %s at (%.1f, %.1f), fed from %s" $inst_name [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}] [$parent getName]]
  incr index
}

# Leaf buffers far from their registers. CTS can leave the buffers of a gated subtree stacked at
# its clock gate, so that a leaf net runs tens of um to registers placed away from the gate and
# the edge at the far ones passes the slew limit (94 ps at TT, behind the emitter's packer gate,
# once the 32-entry FIFO had moved the packer's registers west). A leaf buffer whose farthest
# register lies more than LANE_LEAF_REACH um away moves to the middle of its registers' box, with
# the tree's dummy loads on its net; the detailed placement below makes them legal.
set reach [expr {round($::env(LANE_LEAF_REACH) * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      set leaf 0
      break
    }
    lappend sinks [$inst getLocation]
  }
  if {!$leaf || $driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  set farthest 0
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
  if {$farthest > $reach} {
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # The tree's dummy loads on the net go with the buffer
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $middle_x $middle_y
      $inst setPlacementStatus PLACED
    }
    puts [format "cts_repair: %s, %.1f um from its farthest of %d registers on %s, moved to (%.1f, %.1f)" \
      [$driver getName] [expr {double($farthest) / $dbu}] [llength $sinks] [$net getName] \
      [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]
  }
}
global_connect

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_repair: %s corner, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
