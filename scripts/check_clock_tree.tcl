set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir parasitics.tcl]

# LIBRARIES AND LAYOUT
# Late arrivals are read at the slow corner and early ones at the fast corner, in one session.
define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(CLOCK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source $env(KIT)/setRC.tcl

# PARASITICS
# A routed layout is extracted as sign-off extracts it (flow/parasitics.tcl); one that is not yet routed gets
# the placement estimate of the clock tree stage.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_spef $env(CLOCK_DEF) $env(CLOCK_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $env(CLOCK_SPEF)
  }
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# LIMITS
set max_insertion 330.0                 ;# release 2.0's target, inside the 350 ps budget
set max_skew 80.0
set max_port_offset 30.0

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# SINKS
# Every edge-triggered register clocked by core_clk, and the clock pin of every SRAM.
set sinks [all_registers -edge_triggered -clock core_clk -clock_pins]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {![llength $pin]} {
      fault "macro [$inst getName] has no clk pin"
      continue
    }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      fault "macro [$inst getName] is not clocked by core_clk"
      continue
    }
    lappend macro_pins $pin
  }
}
# The register list may hold the SRAM clock pins already.
set names [lmap pin $sinks {get_full_name $pin}]
foreach pin $macro_pins {
  if {[get_full_name $pin] ni $names} {
    lappend sinks $pin
  }
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc spread {pins side} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin $side]
    if {$value eq ""} {
      fault "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    return {0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

# INSERTION AND SKEW
lassign [spread $sinks max] slow_min slow_max slow_mean
lassign [spread $sinks min] fast_min fast_max fast_mean
set slow_skew [expr {$slow_max - $slow_min}]
set fast_skew [expr {$fast_max - $fast_min}]
puts [format "core_clk: %d sinks (%d SRAM clock pins), %s parasitics" [llength $sinks] [llength $macro_pins] \
  [expr {$routed ? "extracted" : "estimated"}]]
puts [format "  insertion at SS: %.1f to %.1f ps (limit %.0f), late arrivals" $slow_min $slow_max $max_insertion]
puts [format "  insertion at FF: %.1f to %.1f ps, early arrivals" $fast_min $fast_max]
puts [format "  skew at SS: %.1f ps, at FF: %.1f ps (limit %.0f)" $slow_skew $fast_skew $max_skew]
if {$slow_max > $max_insertion} {
  fault [format "insertion delay %.1f ps is over %.0f ps" $slow_max $max_insertion]
}
foreach {corner skew} [list SS $slow_skew FF $fast_skew] {
  if {$skew > $max_skew} {
    fault [format "skew at %s of %.1f ps is over %.0f ps" $corner $skew $max_skew]
  }
}

foreach {corner side} {SS max FF min} {
  set macro_values [lmap pin $macro_pins {arrival $pin $side}]
  if {[llength $macro_values]} {
    puts [format "  SRAM clock pins at %s: %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$macro_values] \
      [tcl::mathfunc::max {*}$macro_values]]
  }
}

# PORT REGISTERS
# Registers and SRAMs that the west and east ports reach, or that drive them, through logic alone. The search
# walks the layout's nets and compares the layout's instance names, in which the brackets of a bus index are
# escaped, so the timer's names are taken through the layout; with the timer's own names no register of a bus
# matched, the search walked through them, and the window was measured over 93 cells of which most lie two or more
# registers from a port. It stops at every register of either clock, at the SRAMs, and at clock nets, so that a
# clock gate's enable does not bring in the registers that the gate clocks.
set stops {}
foreach cell [all_registers -cells] {
  dict set stops [[sta::sta_to_db_inst $cell] getName] 1
}
set registers {}
foreach cell [all_registers -edge_triggered -clock core_clk -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach pin $macro_pins {
  set name [[sta::sta_to_db_inst [get_property $pin instance]] getName]
  dict set stops $name 1
  dict set registers $name 1
}

proc port_registers {port} {
  set bterm [$::block findBTerm $port]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::stops [$inst getName]]} {
        if {[dict exists $::registers [$inst getName]]} {
          lappend found [$inst getName]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

set port_cells {}
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]] || [string match out_* [$bterm getName]]} {
    lappend port_cells {*}[port_registers [$bterm getName]]
  }
}
set sink_of {}
foreach pin $sinks {
  dict set sink_of [[sta::sta_to_db_inst [get_property $pin instance]] getName] $pin
}
set port_pins {}
foreach name [lsort -unique $port_cells] {
  if {[dict exists $sink_of $name]} {
    lappend port_pins [dict get $sink_of $name]
  }
}
puts [format "port registers: %d" [llength $port_pins]]
foreach {corner side} {SS max FF min} {
  lassign [spread $port_pins $side] low high mean
  set offset [expr {max($high - $mean, $mean - $low)}]
  puts [format "  at %s: mean %.1f ps, %.1f to %.1f ps, largest offset %.1f ps (limit %.0f)" $corner $mean $low $high \
    $offset $max_port_offset]
  set furthest ""
  foreach pin $port_pins {
    set value [arrival $pin $side]
    if {$value ne "" && abs(abs($value - $mean) - $offset) < 1e-6} {
      set furthest [format "  furthest at %s: %s at %.1f ps" $corner [get_full_name $pin] $value]
    }
  }
  puts $furthest
  if {$offset > $max_port_offset} {
    fault [format "a port register at %s lies %.1f ps from the mean of %.1f ps" $corner $offset $mean]
    foreach pin $port_pins {
      set value [arrival $pin $side]
      if {$value ne "" && abs($value - $mean) > $max_port_offset} {
        fault [format "  %s at %.1f ps" [get_full_name $pin] $value]
      }
    }
  }
}

# The timer's own view, for the log
report_clock_latency -clock core_clk

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text [lrange $faults 0 29] {
    puts "  $text"
  }
  exit 1
}
puts "PASS: insertion, skew and port registers of core_clk"
