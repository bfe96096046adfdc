# Port registers at the mean clock arrival, one at a time

# After the branch balance, and again at global route, each port register that sits more than
# 25 ps ahead of the mean of the top's registers gets whole buffer delays (about 22 ps at SS) at
# its clock pin. Late ones are only counted: moving a single register up the tree put it on long
# nets and made the rounds diverge (484 ps off after four rounds in a trial), so the branch
# balance raises its target instead. At global route each round is routed before the next one
# reads its delays.

source $::env(TOP_FLOW_DIR)/clock_common.tcl

proc port_balance {stage} {
  set tolerance 25.0
  set ports [port_clock_pins]
  utl::report "port_balance: $stage, [dict size $ports] port register clock pins"
  for {set round 1} {$round <= 3} {incr round} {
    set core [dict get [slow_latencies] core_clk]
    set mean [mean_of [dict values $core]]

    set worst 0.0
    set late 0
    set early {}
    dict for {pin latency} $core {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $ports "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set offset [expr {$latency - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset > $tolerance} {
        incr late
      } elseif {$offset < -$tolerance} {
        lappend early [list $iterm $pin $offset]
      }
    }

    set routed [expr {$::clock_parasitics eq "global_routing"}]
    if {$routed} {
      global_route -start_incremental
    }
    foreach entry $early {
      lassign $entry iterm pin offset
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      for {set index 0} {$index < int(-$offset / 22.0)} {incr index} {
        insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name port_skew_delay -net_name port_skew_net
      }
    }
    if {$routed} {
      route_clock_changes "$stage, port balance"
    }
    utl::report [format "port_balance: %s, round %d, mean %.1f ps, worst port register %.1f ps off, %d early moved, %d late left" \
      $stage $round $mean $worst [llength $early] $late]
    if {![llength $early]} {
      break
    }
  }

  # Figures at both corners
  estimate_parasitics -$::clock_parasitics
  set final [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    set all {}
    dict for {pin corners} [dict get $final core_clk] {
      lappend all [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [mean_of $all]
    set worst 0.0
    set over 0
    dict for {pin corners} [dict get $final core_clk] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $ports "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        set offset [expr {abs([dict get $corners $corner] * 1e12 - $mean)}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > 58.8} {
          incr over
        }
      }
    }
    utl::report [format "port_balance: %s, %s corner, mean %.1f ps, port registers at most %.1f ps off, %d over 58.8 ps" \
      $stage $corner $mean $worst $over]
  }
}
