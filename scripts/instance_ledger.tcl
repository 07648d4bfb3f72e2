source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cell_classes.tcl]

foreach file [list $env(LEDGER_DB) $env(LEDGER_NETLIST)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $env(LEDGER_DB)
set block [ord::get_db_block]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# SYNTHESIZED INSTANCES
# Escaped names lose their backslashes on both sides, because the database escapes brackets that the
# netlist leaves bare.
set synthesized {}
set channel [open $env(LEDGER_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s+\($} $line -> cell name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $channel
if {![dict size $synthesized]} {
  fault "no instances found in $env(LEDGER_NETLIST)"
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# MASTERS
# Registers are told apart by their Liberty (flow/cell_classes.tcl), buffers and inverters by their function.
set liberty_classes [cell_classes $env(SLOW_LIBS)]
set kind_of {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set name [$master getName]
  set type [$master getType]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set found [expr {[dict exists $liberty_classes $name] ? [dict get $liberty_classes $name] : {}}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind well_tap
  } elseif {$type eq "CORE_SPACER"} {
    # Decaps and fillers share the spacer class and carry no Liberty, so only the kit's cell name parts them.
    set kind [expr {[string match DECAP* $name] ? "decap" : "filler"}]
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } elseif {$cell eq ""} {
    set kind unknown
  } elseif {"clock_gate" in $found} {
    set kind clock_gate
  } elseif {"scan_flop" in $found} {
    set kind scan_flop
  } elseif {"flop" in $found} {
    set kind flop
  } elseif {[$cell is_buffer]} {
    set kind buffer
  } elseif {[$cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict set kind_of $name $kind
}

proc kind {inst} {
  dict get $::kind_of [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  expr {[kind $inst] in {buffer inverter}}
}

proc is_register {inst} {
  expr {[kind $inst] in {flop scan_flop clock_gate macro}}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_drivers {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# PORT BUFFERS
# A port buffer must reach its port through repeaters alone, hold buffers included.
proc reaches_port {inst direction} {
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [signal_pins $inst $direction] {
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq [expr {$direction eq "input" ? "INPUT" : "OUTPUT"}]} {
          return 1
        }
      }
      set next [expr {$direction eq "input" ? [net_drivers $net] : [net_loads $net]}]
      foreach other $next {
        if {[is_repeater [$other getInst]]} {
          lappend queue [$other getInst]
        }
      }
    }
  }
  return 0
}

# HOLD ENDPOINTS
# The endpoint classes that a net reaches, through repeaters and combinational logic, up to the first
# register, SRAM or output port. Results are kept per net, since chains share their cones.
set endpoints_of {}
proc net_endpoints {net} {
  set key [$net getName]
  if {[dict exists $::endpoints_of $key]} {
    return [dict get $::endpoints_of $key]
  }
  dict set ::endpoints_of $key {}
  set found {}
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port
      }
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      macro {
        lappend found sram
      }
      scan_flop {
        lappend found [expr {$pin eq "SI" ? "scan" : "functional"}]
      }
      flop - clock_gate {
        lappend found functional
      }
      buffer - inverter - logic {
        foreach output [signal_pins $inst output] {
          lappend found {*}[net_endpoints [$output getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoints_of $key $found
  return $found
}

# LAYOUT STEPS BY NAME
# The database keeps no record of which step inserted a buffer, so the name prefix that each step gives
# decides between setup repair, electrical repair, hold and port buffers. The tree builder buffers the enable net
# of a copied clock gate (clkgate_enable), which is counted with the electrical repair.
set step_prefixes {
  hold        {hold}
  input       {input}
  output      {output}
  setup       {rebuffer split clone remap}
  electrical  {load_slew max_length max_cap fanout wire clkgate_enable}
}
proc layout_step {inst} {
  set name [$inst getName]
  dict for {step prefixes} $::step_prefixes {
    foreach prefix $prefixes {
      if {[regexp "^${prefix}\[0-9_\]" $name]} {
        return $step
      }
    }
  }
  return ""
}

proc drives_clock {inst} {
  foreach iterm [signal_pins $inst output] {
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# END CAPS
# End caps sit at either end of a row, taps inside it.
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends "[$box xMin] [$box yMin]" 1
  dict set row_ends "[$box xMax] [$box yMin]" 1
}
proc at_row_end {inst} {
  set box [$inst getBBox]
  expr {[dict exists $::row_ends "[$box xMin] [$box yMin]"] || [dict exists $::row_ends "[$box xMax] [$box yMin]"]}
}

# CLASSES
set class_order {
  logic             "synthesized logic"
  tie               "tie cells"
  qn_inverter       "inverters on flop QN outputs"
  scan_flop         "scan flops"
  flop              "other flops"
  clock_gate        "clock gates"
  setup_buffer      "setup repair buffers"
  setup_gate        "setup repair gates"
  electrical        "electrical repair buffers"
  clock_tree        "clock tree buffers and inverters"
  hold_sram         "hold buffers to SRAM inputs"
  hold_scan         "hold buffers to scan flop SI"
  hold_functional   "hold buffers to flop data pins"
  hold_port         "hold buffers to output ports"
  hold_mixed        "hold buffers to several endpoint kinds"
  input_buffer      "input port buffers"
  output_buffer     "output port buffers"
}
set spare_order {
  spare             "spare cells"
}
set physical_order {
  macro             "SRAM macros"
  tap               "taps"
  end_cap           "end caps"
  filler            "fillers"
  decap             "decaps"
}
set count {}
foreach {class label} [concat $class_order $spare_order $physical_order] {
  dict set count $class 0
}
set unclassified {}
set hold_through_logic 0

foreach inst [$block getInsts] {
  # Spare kits, their tie cells included, are matched by name ahead of every other class and kept out of the
  # logic instances.
  if {[string match $spare_pattern [$inst getName]]} {
    dict incr count spare
    continue
  }
  set kind [kind $inst]
  set class ""
  switch $kind {
    macro - filler - decap - tie - scan_flop - flop - clock_gate {
      set class $kind
    }
    well_tap {
      set class [expr {[at_row_end $inst] ? "end_cap" : "tap"}]
    }
    unknown {
      set class ""
    }
    default {
      if {[dict exists $synthesized [plain_name $inst]]} {
        set class logic
        if {$kind eq "inverter"} {
          set input [lindex [signal_pins $inst input] 0]
          foreach driver [net_drivers [$input getNet]] {
            if {[kind [$driver getInst]] in {flop scan_flop}} {
              set class qn_inverter
            }
          }
        }
      } elseif {$kind in {buffer inverter} && [drives_clock $inst]} {
        set class clock_tree
      } else {
        set step [layout_step $inst]
        switch $step {
          setup {
            set class [expr {$kind eq "logic" ? "setup_gate" : "setup_buffer"}]
          }
          electrical {
            set class [expr {$kind eq "logic" ? "" : "electrical"}]
          }
          input - output {
            if {$kind eq "buffer" && [reaches_port $inst $step]} {
              set class ${step}_buffer
            } else {
              fault "[$inst getName] is named as a port buffer but reaches no $step port through repeaters"
            }
          }
          hold {
            set ends [net_endpoints [[lindex [signal_pins $inst output] 0] getNet]]
            if {![llength $ends]} {
              fault "hold buffer [$inst getName] reaches no endpoint"
            } elseif {[llength $ends] > 1} {
              set class hold_mixed
            } else {
              set class hold_[lindex $ends 0]
            }
          }
        }
      }
    }
  }
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr count $class
}

# TOTALS
set total [llength [$block getInsts]]
set logic_total 0
foreach {class label} $class_order {
  incr logic_total [dict get $count $class]
}
set spare_total [dict get $count spare]
set physical_total 0
foreach {class label} $physical_order {
  incr physical_total [dict get $count $class]
}
if {[llength $unclassified]} {
  fault "[llength $unclassified] instances are unclassified, for example: [join [lrange $unclassified 0 4] {, }]"
}
set classified [expr {$logic_total + $spare_total + $physical_total}]
if {$classified != $total} {
  fault "classes add up to $classified, the database holds $total instances"
}

# TABLE
proc share {value} {
  if {!$::logic_total} {
    return "-"
  }
  format "%.1f%%" [expr {100.0 * $value / $::logic_total}]
}
set rows {}
foreach {class label} $class_order {
  lappend rows [list $label [dict get $count $class] [share [dict get $count $class]]]
}
lappend rows [list "logic instances" $logic_total [share $logic_total]]
foreach {class label} $spare_order {
  lappend rows [list $label [dict get $count $class] [share [dict get $count $class]]]
}
foreach {class label} $physical_order {
  lappend rows [list $label [dict get $count $class] "-"]
}
lappend rows [list "database instances" $total "-"]

puts [format "%-40s %8s %8s" class count share]
foreach row $rows {
  puts [format "%-40s %8d %8s" {*}$row]
}

set report [open $env(LEDGER_REPORT) w]
puts $report ".. list-table:: Instances of [$block getName] in [file tail $env(LEDGER_DB)]"
puts $report "   :header-rows: 1"
puts $report "   :widths: 50 15 15"
puts $report ""
puts $report "   * - Class"
puts $report "     - Count"
puts $report "     - Share of logic instances"
foreach row $rows {
  lassign $row label value fraction
  puts $report "   * - $label"
  puts $report "     - $value"
  puts $report "     - $fraction"
}
close $report

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  exit 1
}
puts "PASS: $total instances in [expr {([llength $class_order] + [llength $spare_order] + [llength $physical_order]) / 2}] classes,\
  $logic_total logic instances, $spare_total spare cells"
