# Procedures shared by the clock balance after the tree (clock_balance.tcl) and the port
# register balance after the tree and after global routing (port_balance.tcl)

# Latencies come from a reading with the clocks alone, since the exceptions of the full
# constraints make the timer's path tags slow to read. The caller reads its constraints again
# after.
proc clock_only_sta {} {
  sta::clear_sta
  create_clock -name core_clk -period 1176 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_case_analysis 0 [get_ports {test_mode scan_clk}]
  set_propagated_clock [all_clocks]
  source /opt/signoff/sdc.tcl
}

# {clock {pin ps}} at the slow corner, macros left out, with the parasitics that
# ::clock_parasitics names (placement after the tree, global_routing after global routing)
set ::clock_parasitics placement
proc slow_latencies {} {
  estimate_parasitics -$::clock_parasitics
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $clock $pin [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The driver of the net that feeds a pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port registers
# The registers on port paths must clock within 5% of a period of the mean arrival. They are
# found by walking the netlist from the ports through combinational cells. scan_en and test_mode
# are held by case analysis in mode func and start no timed path.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}
proc walk_from_inputs {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
proc walk_from_outputs {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $found
}
# Clock pins of the registers on port paths, as a dict of full pin names
proc port_clock_pins {} {
  set block [ord::get_db_block]
  set input_nets {}
  set output_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk scan_clk scan_en test_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend input_nets [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend output_nets [$bterm getNet]
    }
  }
  set port_clock_pins {}
  foreach inst [dict values [dict merge [walk_from_inputs $input_nets] [walk_from_outputs $output_nets]]] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set port_clock_pins "[$inst getName]/CLK" 1
      }
    }
  }
  return $port_clock_pins
}

# The tree cell that drives a net, and whether it is a plain buffer
proc tree_driver {net} {
  set iterm [driver_of $net]
  if {$iterm eq ""} {
    return ""
  }
  return [$iterm getInst]
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER"
        && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      set name [[$iterm getMTerm] getName]
      if {$name in {A CLK}} {
        return $iterm
      }
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock gate above a register's clock pin, found through plain buffers; "" if none
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "" || [$driver isBlock]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [[input_iterm $driver] getNet]
  }
}


# Lanes: their registers clock the lane's own insertion delay after the lane's clock pin. The
# view gives it as the min and max clock tree path; the middle of the two is taken, as for the
# top's registers, whose latency is the middle of early and late.
proc lane_insertion {} {
  set file [open $::env(LANE_SLOW_LIB)]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "clock_balance: no $kind in $::env(LANE_SLOW_LIB)"
    }
    lappend found $value
  }
  return [mean_of $found]
}

# The end of a balance's incremental global route: the clock rule goes on the new clock nets
# (clock_ndr.tcl), the new cells are legalized, and the changed nets are routed. The incremental
# route reroutes only those nets, around the others. After the tap balance at global route, on
# the build at the RTL of 532716f, it left one or two tracks of overflow in six routing cells of
# the spine's middle, where the eight lanes' queue registers, their clock gates and their trees
# meet, and stopped the stage (GRT-0116). The stage's first route, which routes every net, had
# cleared the same region in its extra iterations, so when the incremental route leaves any
# overflow, every net is routed again in the same way; overflow left after that stops the stage.
# The router writes its congestion report only when overflow is left, and an incremental route
# writes it under the name that the last full route was given (the stage's congestion.rpt, or
# this procedure's own), whatever name it is given itself, so both are cleared before and read
# after.
proc route_clock_changes {stage} {
  set reports [list $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_balance_full.rpt]
  source $::env(TOP_FLOW_DIR)/clock_ndr.tcl
  detailed_placement
  file delete -force {*}$reports
  global_route -end_incremental -allow_congestion
  set congested {}
  foreach report $reports {
    if {[file exists $report]} {
      set stream [open $report]
      if {[string first "violation type" [read $stream]] >= 0} {
        lappend congested [file tail $report]
      }
      close $stream
    }
  }
  if {[llength $congested]} {
    utl::report "route_clock_changes: $stage, the incremental global route left overflow ([join $congested]), every net is routed again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file [lindex $reports 1]
  }
}

# Ring tree
# In shift both trees run on scan_clk, and the core tree waits for the lanes' and clock gates'
# insertion delay, so the ring registers would clock several hundred ps ahead of the core
# registers that their functional paths reach. A chain of buffers at the ring tree's root brings
# them level with the balanced core tree, after the tree and again at global route, where the
# core tree's wires slow it more than the ring's. In func the two clocks are asynchronous, so the
# chain costs only latency.
proc ring_balance {stage} {
  set block [ord::get_db_block]
  set latencies [slow_latencies]
  set core_mean [mean_of [dict values [dict get $latencies core_clk]]]
  set ring_mean [mean_of [dict values [dict get $latencies ring_clk]]]
  utl::report [format "ring_balance: %s, mean latency at SS, core %.1f ps, ring %.1f ps" $stage $core_mean $ring_mean]

  set ring_root [driver_of [$block findNet ring_clock]]
  set ring_load {}
  foreach iterm [[$ring_root getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ring_load [$iterm getInst]
    }
  }
  if {[llength $ring_load] != 1} {
    error "ring_balance: the ring clock mux drives [llength $ring_load] cells, not one tree root"
  }
  lassign [[$ring_root getInst] getLocation] root_x root_y
  set chain 0
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ring_shift_delay_*]]

  # At global route the whole chain goes in at once, between incremental routes, at the 21 ps a
  # buffer that it adds after the tree
  set routed [expr {$::clock_parasitics eq "global_routing"}]
  set wanted [expr {$routed ? int(round(($core_mean - $ring_mean) / 21.0)) : 1000}]
  if {$routed} {
    global_route -start_incremental
  }
  while {($routed && $chain < $wanted) || (!$routed && $core_mean - $ring_mean > 15)} {
    set load_pin [get_pins -of_objects [get_cells [[lindex $ring_load 0] getName]] -filter "direction == input"]
    set index [expr {$first + $chain}]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $load_pin \
      -location [list [expr {[ord::dbu_to_microns $root_x] + 4}] [ord::dbu_to_microns $root_y]] \
      -buffer_name ring_shift_delay_$index -net_name ring_shift_net_$index
    incr chain
    if {$chain % 8 == 0 && !$routed} {
      set ring_mean [mean_of [dict values [dict get [slow_latencies] ring_clk]]]
    } else {
      set ring_mean [expr {$ring_mean + 21}]
    }
    if {$chain > 60} {
      error "ring_balance: the ring tree is still [expr {$core_mean - $ring_mean}] ps early after 60 buffers"
    }
  }
  if {$routed} {
    route_clock_changes "$stage, ring balance"
  }
  set ring_mean [mean_of [dict values [dict get [slow_latencies] ring_clk]]]
  utl::report [format "ring_balance: %s, %d buffers ahead of the ring tree, ring now %.1f ps" $stage $chain $ring_mean]
}
