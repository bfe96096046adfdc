# Clock nets at twice the spacing on M4 to M7, and one and a half times the width on M6 and M7

# The routed top's long branches (up to 185 um across the north strip and over the lanes) are
# resistance-bound: one leaf took 234 ps at FF behind a 60 fF wire, and wire delay, which does not
# scale with the corner, moved registers by up to 280 ps between SS and FF. At twice the width on
# M4 and M5 the detailed router's first pass left 2,813 rect-only and 2,993 spacing violations on
# those layers, since wide M4 and M5 may not bend, so they keep the default width. The deck
# forbids an M6 or M7 width that is an even multiple of the layer's minimum (M6.W.3, M7.W.3: 22
# markers on the closure build's clock wires at twice the width in 366 of 1,830 windows), so those
# layers take one and a half times, which also takes less room than twice.
# Run again before global routing, the rule is replaced on every clock net.
source $::env(TOP_FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ndr [$block findNonDefaultRule clock_wide]
if {$ndr eq "NULL"} {
  set ndr_widths {}
  set ndr_spacings {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set scale [expr {$layer_name in {M6 M7} ? 1.5 : 1.0}]
    lappend ndr_widths $layer_name [expr {$scale * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend ndr_spacings $layer_name [expr {2.0 * [ord::dbu_to_microns [$layer getSpacing]]}]
  }
  create_ndr -name clock_wide -width $ndr_widths -spacing $ndr_spacings
  set ndr [$block findNonDefaultRule clock_wide]
}
# Leaf nets, those that reach a register's or a latch's clock pin, keep the default rule. They are
# short and lie among the registers, where the doubled spacing cost the detailed router most: its
# first pass left 17,397 markers in 1 h 52 min at eight threads with the rule on every clock net
# (build of commit 9933987), against 12,412 in 35 minutes without any rule (commit 58a1a96).
# A net into a lane's clock pin keeps the default rule: the pin lies under the lane's blocked
# layers, where the global router finds one track, and four such nets overflowed there.
set clock_nets [clock_net_tree [list [$block findNet core_clock] [$block findNet ring_clock]]]
set lane_nets 0
set leaf_nets 0
foreach net $clock_nets {
  $net setSigType CLOCK
  set into_lane 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set into_lane 1
    } elseif {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      set leaf 1
    }
  }
  if {$into_lane} {
    $net setNonDefaultRule NULL
    incr lane_nets
  } elseif {$leaf} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  } else {
    $net setNonDefaultRule $ndr
  }
}
utl::report "clock_ndr: [expr {[llength $clock_nets] - $lane_nets - $leaf_nets}] clock nets at twice the spacing on M4 to M7 and 1.5 times the width on M6 and M7, $lane_nets into lanes and $leaf_nets leaf nets left at the default"
