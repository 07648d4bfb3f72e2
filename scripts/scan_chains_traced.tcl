set faults {}
proc fault {text} {
  lappend ::faults $text
}

# NETLIST
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $env(NETLIST)
link_design $env(TOP)
set block [ord::get_db_block]

# BUFFERS AND INVERTERS
# A cell with one input and one output is passed when its Liberty function is that input or its negation.
# The result is 0 for a buffer, 1 for an inverter and empty for any other cell.
set polarities {}
proc polarity {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::polarities $master]} {
    return [dict get $::polarities $master]
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set value ""
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set input [[[lindex $inputs 0] getMTerm] getName]
    set pins [get_lib_pins -quiet */$master/[[[lindex $outputs 0] getMTerm] getName]]
    if {[llength $pins]} {
      set function [string map {" " "" "(" "" ")" ""} [get_property [lindex $pins 0] function]]
      if {$function eq $input} {
        set value 0
      } elseif {$function in [list "!$input" "$input'"]} {
        set value 1
      }
    }
  }
  dict set ::polarities $master $value
  return $value
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters, each with the inversions
# on the way there.
proc scan_reach {net inversion} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend reached [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list flop $inst $inversion]
    } elseif {[set flip [polarity $inst]] ne "" && [set next [output_net $inst]] ne "NULL"} {
      lappend reached {*}[scan_reach $next [expr {$inversion ^ $flip}]]
    }
  }
  return $reached
}

# CLOCK DOMAINS
# The input port that a clock pin traces back to, through the clock input of a clock gate and through cells
# with one input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inputs [lmap input [[$candidate getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        set clocks [lmap input $inputs {expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}}]
        set next [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  return "none"
}

# USED SPARES
# Spare flops that a metal-only change joined to a chain lengthen it beyond the stitch report.
set spares {}
if {[info exists env(SPARES_USED)] && $env(SPARES_USED) ne ""} {
  set channel [open $env(SPARES_USED)]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && ![string match #* [lindex $fields 0]]} {
      dict set spares [lindex $fields 2] 1
    }
  }
  close $channel
}

# TRACE
set chains {}
set chained {}
for {set chain 0} {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$bterm getNet]
  set inversion 0
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set reached [scan_reach $net $inversion]
    set loads [lsearch -all -inline -index 0 $reached flop]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $loads] > 1} {
      fault "chain $chain forks at net [$net getName] to [join [lmap load $loads {[lindex $load 1] getName}] {, }]"
      break
    }
    if {[llength $ports] && [llength $loads]} {
      fault "chain $chain reaches [lindex $ports 0 1] at net [$net getName] and goes on"
    }
    if {![llength $loads]} {
      if {[llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
        set end [lindex $ports 0 1]
        set inversion [lindex $ports 0 2]
      } elseif {[llength $ports]} {
        fault "chain $chain ends at [join [lmap port $ports {lindex $port 1}] {, }], not at scan_out\[$chain\]"
      } else {
        fault "chain $chain stops at net [$net getName], which reaches no scan input or scan output"
      }
      break
    }
    lassign [lindex $loads 0] kind inst inversion
    if {[dict exists $chained [$inst getName]]} {
      fault "chain $chain reaches [$inst getName] of chain [dict get $chained [$inst getName]] again"
      break
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      fault "chain $chain holds [$inst getName] ([[$inst getMaster] getName]), which has no QN"
      break
    }
    set inversion [expr {$inversion ^ 1}]
    set net [$output getNet]
  }
  if {$end eq ""} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }

  set domains [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
  if {[llength $domains] > 1} {
    fault "chain $chain mixes the clock domains [join $domains {, }]"
  }
  set domain [expr {[llength $domains] == 1 ? [lindex $domains 0] : [llength $domains] ? "mixed" : "none"}]
  set length [llength $flops]

  # The shift bench takes a chain's inversion from its count of flops, so an inverter between two of them
  # must be seen here.
  if {$end ne "" && $inversion != $length % 2} {
    fault "chain $chain of $length flops [expr {$inversion ? "inverts" : "does not invert"}], against the parity of its length"
  }
  set first [expr {$length ? [[lindex $flops 0] getName] : "-"}]
  set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
  set used [lmap inst $flops {expr {[dict exists $spares [$inst getName]] ? [$inst getName] : [continue]}}]
  set stitched [lmap inst $flops {expr {[dict exists $spares [$inst getName]] ? [continue] : [$inst getName]}}]
  dict set chains $chain [list $domain $length $inversion $first $last $used [lindex $stitched 0] [lindex $stitched end]]
}
if {![dict size $chains]} {
  fault "the netlist has no scan_in port"
}

# REPORT
set channel [open $env(SCAN_CHAINS_REPORT) w]
puts $channel [format "%-6s %-9s %7s  %-7s  %s" chain domain flops inverts "first / last"]
dict for {chain entry} $chains {
  lassign $entry domain length inversion first last used
  puts $channel [format "%-6s %-9s %7d  %-7s  %s / %s" $chain $domain $length [expr {$inversion ? "yes" : "no"}] $first $last]
  puts [format "chain %2d %-8s %5d flops, inverts %-3s %s / %s" $chain $domain $length \
    [expr {$inversion ? "yes" : "no"}] $first $last]
  foreach name $used {
    puts "chain $chain holds the used spare $name"
  }
}
close $channel

# STITCH REPORT
# Every chain must be the stitched one, lengthened only by the used spares that stand on it. Names are
# compared without the escapes that the netlist may add or drop.
if {[info exists env(SCAN_REFERENCE)] && $env(SCAN_REFERENCE) ne ""} {
  set channel [open $env(SCAN_REFERENCE)]
  set reference {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+/\s+(\S+)\s*$} $line -> chain domain length first last]} {
      dict set reference $chain [list $domain $length $first $last]
    }
  }
  close $channel
  if {[lsort -integer [dict keys $reference]] ne [lsort -integer [dict keys $chains]]} {
    fault "chains [join [dict keys $chains] { }] traced, [join [dict keys $reference] { }] in $env(SCAN_REFERENCE)"
  }
  set matched 0
  dict for {chain entry} $chains {
    if {![dict exists $reference $chain]} {
      continue
    }
    lassign $entry domain length inversion first last used stitched_first stitched_last
    lassign [dict get $reference $chain] reference_domain reference_length reference_first reference_last
    set differences {}
    if {$domain ne $reference_domain} {
      lappend differences "domain $domain, not $reference_domain"
    }
    if {$length != $reference_length + [llength $used]} {
      lappend differences "$length flops with [llength $used] used spares, not $reference_length"
    }
    if {[string map {\\ {}} $stitched_first] ne [string map {\\ {}} $reference_first]} {
      lappend differences "first $stitched_first, not $reference_first"
    }
    if {[string map {\\ {}} $stitched_last] ne [string map {\\ {}} $reference_last]} {
      lappend differences "last $stitched_last, not $reference_last"
    }
    if {[llength $differences]} {
      fault "chain $chain differs from $env(SCAN_REFERENCE): [join $differences {, }]"
    } else {
      incr matched
    }
  }
  puts "stitch report: $matched of [dict size $reference] chains as in $env(SCAN_REFERENCE), used spares added"
}

# CLOCK GATE MODELS
# The clock tree sizes clock gates, while the simulation has a model only of the one that synthesis uses. Every
# other clock gate of the netlist gets a copy of that model under its own name, once its pins are seen to match.
if {[info exists env(CLOCK_GATE_MODEL)] && $env(CLOCK_GATE_MODEL) ne ""} {
  source [file join [file dirname [info script]] .. flow cell_classes.tcl]
  set classes [cell_classes $env(SLOW_LIBS)]
  set channel [open $env(CLOCK_GATE_MODEL)]
  set template [read $channel]
  close $channel
  regexp {module\s+(\w+)} $template -> template_name
  set template_pins [lsort [lmap {match pin} [regexp -all -inline {(?:input|output)\s+wire\s+(\w+)} $template] {set pin}]]
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name ne $template_name && [dict exists $classes $name] && "clock_gate" in [dict get $classes $name]} {
      dict set gates $name $master
    }
  }
  set channel [open $env(CLOCK_GATE_MODELS) w]
  dict for {name master} $gates {
    set pins [lsort [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]]
    if {$pins ne $template_pins} {
      fault "clock gate $name has the pins [join $pins {, }], the model $template_name [join $template_pins {, }]"
      continue
    }
    puts $channel [regsub "module\\s+$template_name\\M" $template "module $name"]
  }
  close $channel
  puts "clock gates: [dict size $gates] masters besides $template_name modelled as it"
}

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "PASS: [dict size $chains] chains traced from scan_in to scan_out, [dict size $chained] flops"
