# Shift view of a database: the cells that reach a clock, scan enable or scan input pin
#
# With scan_en high no flop reads its D pin, so the functional logic and the SRAMs are left
# out to keep the simulation short. Tap, fill and decap cells go too.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

proc sequential {master} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]
}

proc partition {master} {
  return [expr {[$master isBlock] && [$master findMTerm scan_in\[0\]] ne "NULL"}]
}

# Pins where the trace starts
set starts {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[sequential $master]} {
    dict set kept [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        # A lockup latch's D pin is the chain itself
        set skipped [expr {[regexp {^(DLL|DHL)} [$master getName]] ? {ENA RESETN SETN} : {D ENA RESETN SETN}}]
        if {[[$iterm getMTerm] getName] ni $skipped} {
          lappend starts $iterm
        }
      }
    }
  } elseif {[partition $master]} {
    dict set kept [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend starts $iterm
      }
    }
  }
}
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
foreach iterm $starts {
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
}

# Back through combinational drivers, stopping at flops, latches, macros and ports
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $kept [$inst getName]] || [$master isBlock]} {
      continue
    }
    dict set kept [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}

# The ECO marks nets that it leaves out of its repair as dont_touch, and the database keeps the
# mark; odb refuses to disconnect a pin from such a net (ODB-0372). This copy is only written out
# as the shift view's netlist, so the marks go.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set total 0
foreach inst [$block getInsts] {
  incr total
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "shift view: [dict size $kept] of $total cells kept"
write_verilog $::env(NETLIST_OUT)
