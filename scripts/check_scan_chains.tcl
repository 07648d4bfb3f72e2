source [file join [file dirname [info script]] .. flow settings.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# LAYOUT
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_def $env(SCAN_DEF)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# STITCH REPORT
# The clock tree stage regroups the flops between the ends of each chain and keeps its flops, so every chain
# must still have the domain, length and ends that placement stitched, lengthened only by the used spares that
# stand on it. Names are compared without the escapes that a netlist may add or drop.
set reference {}
set channel [open $env(SCAN_REFERENCE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+/\s+(\S+)\s*$} $line -> chain domain length first last]} {
    dict set reference $chain [list $domain $length $first $last]
  }
}
close $channel
if {[lsort -integer [dict keys $reference]] ne [lsort -integer [dict keys $scan_chains]]} {
  fault "stitch report: chains [dict keys $reference] in $env(SCAN_REFERENCE), [dict keys $scan_chains] traced"
}
set matched 0
dict for {chain entry} $scan_chains {
  if {![dict exists $reference $chain]} {
    continue
  }
  lassign $entry domain length inversion names used
  lassign [dict get $reference $chain] reference_domain reference_length reference_first reference_last
  set stitched [lmap name $names {expr {$name in $used ? [continue] : [string map {\\ {}} $name]}}]
  set differences {}
  if {$domain ne $reference_domain} {
    lappend differences "domain $domain, not $reference_domain"
  }
  if {$length != $reference_length + [llength $used]} {
    lappend differences "$length flops with [llength $used] used spares, not $reference_length"
  }
  if {[lindex $stitched 0] ne [string map {\\ {}} $reference_first]} {
    lappend differences "first [lindex $stitched 0], not $reference_first"
  }
  if {[lindex $stitched end] ne [string map {\\ {}} $reference_last]} {
    lappend differences "last [lindex $stitched end], not $reference_last"
  }
  if {[llength $differences]} {
    fault "stitch report: chain $chain differs, [join $differences {, }]"
  } else {
    incr matched
  }
}
puts "stitch report: $matched of [dict size $reference] chains with the domain, length and ends of $env(SCAN_REFERENCE)"

# CHAIN REPORT
# One line a chain for the shift testbench, and the order of the flops for a test program.
set channel [open $env(SCAN_CHAINS_REPORT) w]
puts $channel [format "%-6s %-9s %7s  %-7s  %s" chain domain flops inverts "first / last"]
dict for {chain entry} $scan_chains {
  lassign $entry domain length inversion names
  set ends [expr {$length ? "[lindex $names 0] / [lindex $names end]" : "- / -"}]
  puts $channel [format "%-6d %-9s %7d  %-7s  %s" $chain $domain $length [expr {$inversion ? "yes" : "no"}] $ends]
}
close $channel
set channel [open $env(SCAN_ORDER) w]
puts $channel "# chain position flop, from scan_in to scan_out"
dict for {chain entry} $scan_chains {
  set position 0
  foreach name [lindex $entry 3] {
    puts $channel "$chain $position $name"
    incr position
  }
}
close $channel

# CLOCK GATE MODELS
# The tree builder copies and sizes clock gates, and the simulation has a model only of the gate that the RTL
# instantiates. Every other gate of the layout gets a copy of that model under its own name, once its Liberty
# marks it as a clock gate and its pins are seen to match.
set channel [open $env(CLOCK_GATE_MODEL)]
set template [read $channel]
close $channel
regexp {module\s+(\w+)} $template -> template_name
set template_pins [lsort [lmap {match pin} [regexp -all -inline {(?:input|output)\s+wire\s+(\w+)} $template] {set pin}]]
set models {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ne $template_name && [cell_kind $inst] eq "clock_gate"} {
    dict set models $name [$inst getMaster]
  }
}
set channel [open $env(CLOCK_GATE_MODELS) w]
dict for {name master} $models {
  set pins [lsort [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]]
  if {$pins ne $template_pins} {
    fault "clock gates: $name has the pins [join $pins {, }], the model $template_name [join $template_pins {, }]"
    continue
  }
  puts $channel [regsub "module\\s+$template_name\\M" $template "module $name"]
}
close $channel
puts "clock gates: [dict size $models] masters besides $template_name modelled as it"

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "PASS: [dict size $scan_chains] chains from scan_in to scan_out, [dict size $chained] flops, $clock_gates clock gates on scan_en"
