# Clock leaf splits and hold delay cells for a pass of the routed top's ECO (eco.tcl)

# Clock leaf splits
# Some leaf nets of the tree at the literal-run RTL have their registers in a line up to 111 um
# from the driver, and their clock slew comes from the wire (up to 150.2 ps at TT, limit 60). A
# register clock pin over TOP_ECO_CLOCK_SLEW ps at the slow corner marks its net. Registers
# within TOP_ECO_CLOCK_SPLIT_SPAN um of the driver stay, and the rest go in groups of at most that
# half-perimeter, each behind a copy of the driver fed from the driver's input, so that no
# register gains a tree level (a buffer below the driver put a port register 69.9 ps off the
# mean). With no register near it, the driver itself moves to the nearest group.
proc eco_box_half_perimeter {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The centroid of sinks {x y iterm} in database units
proc eco_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc eco_clock_split {} {
  set limit $::env(TOP_ECO_CLOCK_SLEW)
  set span [ord::microns_to_dbu $::env(TOP_ECO_CLOCK_SPLIT_SPAN)]
  set sta_pins {}
  set marked {}
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![is_register [$iterm getInst]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set sta_pins $iterm $pin
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    incr over
    set worst [expr {max($worst, $slew)}]
    dict set marked [$iterm getNet] 1
  }
  utl::report [format "eco: %d register clock pins over %s ps of slew at the slow corner (worst %.1f ps) on %d nets" \
    $over $limit $worst [dict size $marked]]
  set inserted 0
  foreach net [dict keys $marked] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: clock net [$net getName] has a slew miss and no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $sta_pins $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $span} {
        lappend far [list $x $y $iterm]
      } else {
        incr near
      }
    }
    if {![llength $far]} {
      utl::warn FLW 11 "eco: clock net [$net getName] misses slew with every register within\
        $::env(TOP_ECO_CLOCK_SPLIT_SPAN) um of its driver, and keeps its loads"
      continue
    }
    set xs [lmap sink $far {lindex $sink 0}]
    set ys [lmap sink $far {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $far] {
      set trial [concat $group [list $sink]]
      if {[llength $group] && [eco_box_half_perimeter $trial] > $span} {
        lappend groups $group
        set group [list $sink]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set driver_input NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set driver_input [$iterm getNet]
      }
    }
    set copies [expr {[regexp {^(BUF|INV)} [$master getName]] && $driver_input ne "NULL"}]
    # The group nearest the driver stays with it where no register does
    set moved_to ""
    if {$copies && !$near} {
      set nearest -1
      set best 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [eco_centroid [lindex $groups $index]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$nearest < 0 || $distance < $best} {
          set nearest $index
          set best $distance
        }
      }
      lassign [eco_centroid [lindex $groups $nearest]] x y
      set groups [lreplace $groups $nearest $nearest]
      $driver_inst setPlacementStatus PLACED
      $driver_inst setLocation $x $y
      set moved_to [format " (the driver moved %.1f um to the nearest group)" [ord::dbu_to_microns $best]]
    }
    foreach group $groups {
      lassign [eco_centroid $group] x y
      set pins [lmap sink $group {dict get $sta_pins [lindex $sink 2]}]
      set cell [expr {$copies ? [$master getName] : $::env(TOP_CLOCK_BUFFER)}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_split -net_name clock_split_net
      if {$copies} {
        # The new cell's input moves from the driver's output to the driver's input
        set new_driver [driver_of [[lindex $group 0 2] getNet]]
        foreach iterm [[$new_driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $driver_input
          }
        }
      }
      incr inserted
    }
    utl::report [format "eco: clock net %s split, %d registers stay within %s um of %s%s, %d in %d %s" \
      [$net getName] $near $::env(TOP_ECO_CLOCK_SPLIT_SPAN) [$driver_inst getName] $moved_to \
      [llength $far] [llength $groups] [expr {$copies ? "copies of it" : "buffers below it"}]]
  }
  utl::report "eco: $inserted clock cells inserted for [dict size $marked] leaf nets"
}

# Hold delay cells
# The resizer's hold repair can read a path as mended on the global route estimate of a net that
# it touched and then rolled back, while extraction reads the old miss (-2.6 ps at SS on
# u_ingress.u_port.pin_ref_tag[15] SI). So each register data pin under TOP_ECO_HOLD_PIN_MARGIN ps
# on the extracted timing gets delay cells beside it before the repair, up to four, until it reads
# TOP_ECO_HOLD_PIN_TARGET ps, where its setup slack is over 100 ps.
proc eco_hold_pins {} {
  set margin $::env(TOP_ECO_HOLD_PIN_MARGIN)
  set target $::env(TOP_ECO_HOLD_PIN_TARGET)
  set cell $::env(TOP_ECO_HOLD_PIN_CELL)
  unset_dont_use [get_lib_cells */$cell]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set ends [get_full_name $pin] $pin
  }
  set inserted 0
  set mended 0
  dict for {name pin} $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} {
      utl::warn FLW 12 "eco: hold miss at $name, which is no register pin, left to the repair"
      continue
    }
    set before [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 100.0} {
      utl::warn FLW 13 [format "eco: hold miss at %s (%.1f ps) with %.1f ps of setup slack, left to the repair" \
        $name $before $setup]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set cells 0
    set slack $before
    while {$slack < $target && $cells < 4} {
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_pin_delay -net_name hold_pin_net
      incr cells
      set slack [get_property $pin slack_min]
    }
    incr inserted $cells
    if {$slack >= $target} {
      incr mended
    }
    utl::report [format "eco: hold at %s from %.1f to %.1f ps with %d %s" $name $before $slack $cells $cell]
  }
  utl::report "eco: [dict size $ends] endpoints under $margin ps of hold slack, $mended of them\
    at $target ps with $inserted delay cells"
}
