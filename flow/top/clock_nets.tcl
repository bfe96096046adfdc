# The nets of the clock trees

# Every net from the given roots (the clock muxes' outputs) down through buffers, inverters and
# clock gates to the registers and lanes. The nets' signal type does not tell them, since nets made
# by insert_buffer are plain signals.
proc clock_net_tree {roots} {
  set found {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}
