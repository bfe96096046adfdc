# Flat timing of the top and its lanes in one mode: setup at SS, hold at SS and FF

# sta passes no arguments to a script, so every input comes in a FLAT_ variable
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
  return $default
}

proc need {file} {
  if {![file isfile $file]} {
    puts "flat_timing: FAIL $file is missing"
    exit 1
  }
}

set top [setting FLAT_TOP cwe_top]
set mode [setting FLAT_MODE func]
# The hardened partition, left empty to time one level alone
set partition [expr {[info exists ::env(FLAT_PARTITION)] ? $::env(FLAT_PARTITION) : ""}]
# Pass "reference" times the top alone with each partition as its timing view, only to name the
# register that each at_mean_arrival of the constraints chooses there; pass "flat" judges.
set pass [setting FLAT_PASS flat]
if {$pass ni {flat reference}} {
  puts "flat_timing: FAIL FLAT_PASS is $pass, not flat or reference"
  exit 1
}
set netlists [setting FLAT_NETLISTS]
set spef [setting FLAT_SPEF]
set sdc_files [setting FLAT_SDC]
set kit_lib [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
set sram_lib [file join [setting FLAT_PLATFORM] lib NLDM]
foreach file [concat $netlists $spef $sdc_files] {
  need $file
}
set view_libs {}
if {$pass eq "reference"} {
  # Slow view first, in the order of the corners below
  set view_libs [setting FLAT_PARTITION_LIBS]
  foreach file $view_libs {
    need $file
  }
  if {[llength $view_libs] != 2} {
    puts "flat_timing: FAIL FLAT_PARTITION_LIBS names [llength $view_libs] files, not the slow and fast views"
    exit 1
  }
  set netlists [lrange $netlists 0 0]
} elseif {$partition ne ""} {
  set partition_spef [setting FLAT_PARTITION_SPEF]
  need $partition_spef
}

# Liberty: every Vt at SS and FF, and the SRAMs' typical view for both corners. The corners take
# the flow's names, which the top's func constraints name for the mean arrival of the core tree.
define_corners slow fast
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family $families {
      set file [file join $kit_lib asap7sc7p5t_[format $family $vt $kit_corner]]
      need $file
      read_liberty -corner $corner $file
    }
  }
  foreach sram {fakeram7_128x64 fakeregfile_128x64} {
    need [file join $sram_lib $sram.lib]
    read_liberty -corner $corner [file join $sram_lib $sram.lib]
  }
  if {[llength $view_libs]} {
    read_liberty -corner $corner [lindex $view_libs [expr {$corner eq "slow" ? 0 : 1}]]
  }
}

# Flat design
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  puts "flat_timing: FAIL $top does not link"
  exit 1
}

# Every leaf cell must have a timing view, fill and taps aside
set missing {}
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict set references [get_property $cell ref_name] 1
  }
}
foreach reference [dict keys $references] {
  if {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    lappend missing $reference
  }
}
if {[llength $missing]} {
  puts "flat_timing: FAIL no Liberty for [join $missing {, }]"
  exit 1
}

# Parasitics of each level, the partition's under each of its instances
read_spef $spef
set instances {}
if {$partition ne "" && $pass eq "flat"} {
  set instances [get_cells -hierarchical -filter "ref_name == $partition"]
  if {[llength $instances] == 0} {
    puts "flat_timing: FAIL no instance of $partition in $top"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $partition_spef
  }
}

# A driver without parasitics counts only if its net has a load, since unused ports have no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> names partial]} {
  puts "flat_timing: FAIL cannot read the parasitic annotation report"
  puts $annotation
  exit 1
}
set unannotated {}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial > 0} {
  puts "flat_timing: FAIL [llength $unannotated] loaded drivers without parasitics\
    ([join [lrange $unannotated 0 4] {, }]) and $partial partly annotated"
  exit 1
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# The reference pass ends here, with the register that each at_mean_arrival chose
if {$pass eq "reference"} {
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    puts "flat_timing: FAIL $mode chose no reference register at $top alone"
    exit 1
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set found [get_pins -quiet $label]
    if {[llength $found] != 1 || [get_full_name $found] ne [get_full_name $::clock_arrival::chosen($key)]} {
      puts "flat_timing: FAIL $mode reference $label of $clock is not found again by its name"
      exit 1
    }
    puts "flat_timing: reference $clock $label"
  }
  # The value of each "set NAME [mean_clock_arrival CLOCK CORNER]", read back from the variable,
  # since measuring again after the exceptions took over 25 minutes
  foreach file $sdc_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {line name clock corner} [regexp -all -inline -line \
        {^\s*set (\S+) \[mean_clock_arrival (\S+) (\S+)\]} $text] {
      if {![info exists ::$name]} {
        puts "flat_timing: FAIL $mode $name is not set by $file"
        exit 1
      }
      puts [format "flat_timing: mean %s %s %.3f" $clock $corner [set ::$name]]
    }
  }
  exit 0
}

# The SRAMs have only a typical view, so their delays carry 10% instead of the 5% of OCV
foreach sram {fakeram7_128x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Worst slack of each check
if {$partition ne ""} {
  puts "flat_timing: $mode on $top with [llength $instances] instances of $partition, [dict size $references] cell types"
} else {
  puts "flat_timing: $mode on $top alone, [dict size $references] cell types"
}
set failures 0
foreach {check corner side} {setup slow max hold slow min hold fast min} {
  set slack [worst_slack -corner $corner -$side]
  if {$slack eq "" || $slack > 1e29} {
    puts "flat_timing: FAIL $mode $check $corner has no timed path"
    incr failures
    continue
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
  puts [format "flat_timing: %s %s %s %s worst slack %.1f ps" $verdict $mode $check $corner $slack]
  if {$slack < 0} {
    incr failures
    sta::redirect_string_begin
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format end
    foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
      puts "flat_timing:   $line"
    }
  }
}
if {$failures} {
  exit 1
}
