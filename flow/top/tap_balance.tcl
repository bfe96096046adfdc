# Tap delays: a tap whose registers clock early gets a chain of clock buffers at its root. After
# the tree only the taps of ungated spine registers move, to the mean of the others, so that the
# fine balance (clock_balance.tcl) starts from taps at one arrival. At global route, where the
# trunk's wires move the taps apart, every tap may move, to the latest tap or at most
# TOP_BALANCE_RAISE over the register mean.

source $::env(TOP_FLOW_DIR)/clock_common.tcl


# The tap above a pin, through buffers and clock gates
proc tap_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "" || [$driver isBlock]} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]] || [string match clock_lanes_* [$driver getName]]} {
      return $driver
    }
    set input [input_iterm $driver]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

# Register arrival at SS by tap; a lane counts with its pin arrival plus its insertion delay
proc tap_arrivals {lane_delay} {
  set found {}
  clock_only_sta
  dict for {pin latency} [dict get [slow_latencies] core_clk] {
    set tap [tap_above [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend found [$tap getName] $latency
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set tap [tap_above [$inst findITerm core_clk]]
      # The branch balance after the tree may hang a late lane above its tap, on the trunk
      # (clock_balance.tcl); no tap delay can then move it, so it takes no part here
      if {$tap eq ""} {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/core_clk] vertices] 0] rise]
      dict lappend found [$tap getName] [expr {[dict get $arrival core_clk slow] * 1e12 + $lane_delay}]
    }
  }
  return $found
}

# A chain of buffers between a tap and its loads, placed at the tap. Each buffer goes in between
# the tap and what it drives, through the resizer, so that the parasitics stay consistent at
# global route.
proc delay_tap {tap count} {
  lassign [$tap getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name [string map {clock_tap_ clock_delay_ clock_lanes_ clock_delay_lanes_} [$tap getName]]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set loads {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
  }
}

proc tap_balance {stage mode} {
  set block [ord::get_db_block]
  set lane_delay [lane_insertion]
  set arrivals [tap_arrivals $lane_delay]

  set fixed {}
  set everything {}
  set latest -1e9
  dict for {tap values} $arrivals {
    utl::report [format "tap_balance: %s, %s, %d sinks, mean %.1f ps at SS" $stage $tap [llength $values] [mean_of $values]]
    lappend everything {*}$values
    if {![regexp {^clock_tap_column_[0-9]+$} $tap]} {
      lappend fixed {*}$values
    }
    set latest [expr {max($latest, [mean_of $values])}]
  }
  if {$mode eq "free"} {
    set target [mean_of $fixed]
  } else {
    set target [expr {min($latest, [mean_of $everything] + $::env(TOP_BALANCE_RAISE))}]
  }
  utl::report [format "tap_balance: %s, target %.1f ps at SS" $stage $target]

  # After the tree one stage's delay is measured on the first tap that needs a chain, and the rest
  # follow from it. At global route the chains go in between incremental routes, as the port
  # balance's buffers do, and a stage counts as the 22 ps measured after the tree, since the
  # parasitics are not consistent again until the route is.
  set routed [expr {$::clock_parasitics eq "global_routing"}]
  set stage_delay [expr {$routed ? 22.0 : 0}]
  if {$routed} {
    global_route -start_incremental
  }
  dict for {tap values} $arrivals {
    if {$mode eq "free" && ![regexp {^clock_tap_column_[0-9]+$} $tap]} {
      continue
    }
    set early [expr {$target - [mean_of $values]}]
    set done 0
    if {$stage_delay == 0 && $early > 11.0} {
      delay_tap [$block findInst $tap] 1
      set after [mean_of [dict get [tap_arrivals $lane_delay] $tap]]
      set stage_delay [expr {$after - [mean_of $values]}]
      utl::report [format "tap_balance: %s, one stage adds %.1f ps" $stage $stage_delay]
      set early [expr {$target - $after}]
      set done 1
    }
    if {$stage_delay > 0} {
      set count [expr {int(round($early / $stage_delay))}]
      if {$count > 0} {
        delay_tap [$block findInst $tap] $count
      }
      if {$count + $done > 0} {
        utl::report [format "tap_balance: %s, %s %.1f ps early, %d stages" $stage $tap [expr {$early + $done * $stage_delay}] [expr {max($count, 0) + $done}]]
      }
    }
  }
  if {$routed} {
    route_clock_changes "$stage, tap balance"
  }
}
