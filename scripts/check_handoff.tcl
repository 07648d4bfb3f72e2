set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir pin_order.tcl]

read_db $env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top $env(TOP)
set handoff $env(HANDOFF_DIR)
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc square_microns {area} {
  expr {$area / 1e6}
}

# Area of the union of rectangles {x0 y0 x1 y1}, column by column between their x edges.
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top_edge ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top_edge eq "" || $low > $top_edge} {
        incr covered [expr {$high - $low}]
        set top_edge $high
      } elseif {$high > $top_edge} {
        incr covered [expr {$high - $top_edge}]
        set top_edge $high
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

# ABSTRACT
# The file is read as text, so that a shape on a layer that the kit lacks, or one that a reader would drop, is
# still seen.
set lef_file [file join $handoff $top.lef]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {
  expr {round($value * $::dbu)}
}
set macro ""
set size {}
set pin_names {}
set pin_shapes {}
set pin_use {}
set obstructions {}
set section ""
set layer ""
set line_number 0
foreach line [split [read_file $lef_file] \n] {
  incr line_number
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    "" - VERSION - BUSBITCHARS - DIVIDERCHAR - CLASS - ORIGIN - FOREIGN - DIRECTION - PORT {}
    MACRO {
      set macro [lindex $words 1]
    }
    SIZE {
      set size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]]
    }
    PIN {
      set section pin
      set name [lindex $words 1]
      lappend pin_names $name
    }
    USE {
      dict set pin_use $name [lindex $words 1]
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [lmap value [lrange $words 1 4] {dbu $value}]
      if {$section eq "obs"} {
        dict lappend obstructions $layer $rect
      } else {
        dict lappend pin_shapes $name [list $layer $rect]
      }
    }
    END {
      if {[lindex $words 1] eq "" && $section eq "obs"} {
        set section ""
      }
    }
    default {
      fault "abstract: line $line_number is not understood: [string trim $line]"
    }
  }
}

set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$macro ne $top} {
  fault "abstract: the macro is called '$macro', not $top"
}
if {$size ne [list [$die dx] [$die dy]]} {
  fault "abstract: size $size differs from the die [$die dx] [$die dy]"
}

# Layers M1 to M7 are the block's, and nothing may lie above them.
set block_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend block_layers [$layer getName]
  }
}
set used_layers [dict keys $obstructions]
dict for {name shapes} $pin_shapes {
  lappend used_layers {*}[lmap shape $shapes {lindex $shape 0}]
}
foreach name [lsort -unique $used_layers] {
  if {$name ni $block_layers} {
    fault "abstract: shapes on $name, which belongs to the chip"
  }
}

# Pins against the routed database
set signal_pins {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![dict exists $pin_shapes $name]} {
    fault "abstract: port $name has no pin"
    continue
  }
  if {[lsort $expected] ne [lsort [dict get $pin_shapes $name]]} {
    fault "abstract: the shapes of pin $name differ from the routed database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_shapes {*}[dict get $pin_shapes $name]
    if {[dict get $pin_use $name] ne [$bterm getSigType]} {
      fault "abstract: supply pin $name has USE [dict get $pin_use $name]"
    }
  } else {
    lappend signal_pins $name
  }
}
foreach name $pin_names {
  if {[$block findBTerm $name] eq "NULL"} {
    fault "abstract: pin $name is no port of the design"
  }
}

# Open areas
# Each layer is either closed or open for a reason: a reserved stripe, a supply strap, or a signal pin with the
# layer's spacing around it.
set stripe_rects {}
set pin_access {}
set supply_rects {}
lassign $die_rect die_x0 die_y0 die_x1 die_y1
foreach {name rule} $stripe_rules {
  set layer [$tech findLayer $name]
  set stripe_width [expr {[dict get $rule tracks] * [$layer getPitch]}]
  set stripe_period [expr {[dict get $rule every] * [$layer getPitch]}]
  set stripes {}
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set low 0} {$low < $die_x1} {incr low $stripe_period} {
      lappend stripes [list $low $die_y0 [expr {min($low + $stripe_width, $die_x1)}] $die_y1]
    }
  } else {
    for {set low 0} {$low < $die_y1} {incr low $stripe_period} {
      lappend stripes [list $die_x0 $low $die_x1 [expr {min($low + $stripe_width, $die_y1)}]]
    }
  }
  dict set stripe_rects $name $stripes
}
foreach shape $supply_shapes {
  lassign $shape name rect
  dict lappend supply_rects $name $rect
}
set edge_of {}
foreach pin_name $signal_pins {
  foreach shape [dict get $pin_shapes $pin_name] {
    lassign $shape name rect
    lassign $rect x0 y0 x1 y1
    set spacing [[$tech findLayer $name] getSpacing]
    set access [list [expr {max($die_x0, $x0 - $spacing)}] [expr {max($die_y0, $y0 - $spacing)}] \
      [expr {min($die_x1, $x1 + $spacing)}] [expr {min($die_y1, $y1 + $spacing)}]]
    dict lappend pin_access $name $access
    if {$x0 == $die_x0} {
      dict set edge_of $pin_name [list west $name [expr {($y0 + $y1) / 2}]]
    } elseif {$x1 == $die_x1} {
      dict set edge_of $pin_name [list east $name [expr {($y0 + $y1) / 2}]]
    } elseif {$y1 == $die_y1} {
      dict set edge_of $pin_name [list north $name [expr {($x0 + $x1) / 2}]]
    } else {
      fault "abstract: pin $pin_name does not reach the die edge"
    }
  }
}

set die_area [expr {[$die dx] * [$die dy]}]
set summary [open [file join $handoff ${top}_abstract.rpt] w]
puts $summary [format "%-6s %6s %12s %12s %12s %12s %12s %12s" layer rects "closed um2" "open um2" stripes \
  "signal pins" "supply pins" other]
foreach name $block_layers {
  set closed [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set clipped {}
  foreach rect $closed {
    lassign $rect x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      fault "abstract: an obstruction on $name reaches outside the die"
    }
    lappend clipped [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] [expr {min($x1, $die_x1)}] \
      [expr {min($y1, $die_y1)}]]
  }
  set stripes [expr {[dict exists $stripe_rects $name] ? [dict get $stripe_rects $name] : {}}]
  set pins [expr {[dict exists $pin_access $name] ? [dict get $pin_access $name] : {}}]
  set supply [expr {[dict exists $supply_rects $name] ? [dict get $supply_rects $name] : {}}]
  set closed_area [union_area $clipped]
  set with_stripes [union_area [concat $clipped $stripes]]
  set with_pins [union_area [concat $clipped $stripes $pins]]
  set with_supply [union_area [concat $clipped $stripes $pins $supply]]
  set stripe_open [expr {$with_stripes - $closed_area}]
  set pin_open [expr {$with_pins - $with_stripes}]
  set supply_open [expr {$with_supply - $with_pins}]
  set other_open [expr {$die_area - $with_supply}]
  puts $summary [format "%-6s %6d %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $name [llength $closed] \
    [square_microns $closed_area] [square_microns [expr {$die_area - $closed_area}]] [square_microns $stripe_open] \
    [square_microns $pin_open] [square_microns $supply_open] [square_microns $other_open]]
  if {$other_open > 0} {
    fault [format "abstract: %.3f um2 of %s is open outside the pins and the reserved stripes" \
      [square_microns $other_open] $name]
  }
  foreach {kind rects} [list "reserved stripes" $stripes "signal pin access" $pins "supply pins" $supply] {
    if {![llength $rects]} {
      continue
    }
    set overlap [expr {[union_area $clipped] + [union_area $rects] - [union_area [concat $clipped $rects]]}]
    if {$overlap > 0} {
      fault [format "abstract: %.3f um2 of the %s on %s is blocked" [square_microns $overlap] $kind $name]
    }
  }
}
close $summary
puts "abstract: [llength $signal_pins] signal pins, [llength $supply_shapes] supply shapes,\
  [tcl::mathop::+ {*}[lmap {name rects} $obstructions {llength $rects}]] obstructions"

# PIN ORDER
# Along each edge from its south or west end, and in the order of the pins in the file, as the interface
# note's table gives it.
set pin_order [read_pin_order $env(INTERFACE_DOC)]
set listed {}
foreach edge {west east north} {
  set expected [dict get $pin_order $edge]
  lappend listed {*}$expected
  set found {}
  dict for {pin_name place} $edge_of {
    lassign $place pin_edge layer_name position
    if {$pin_edge eq $edge} {
      lappend found [list $position $pin_name]
      if {$layer_name ne [set pin_layer_$edge]} {
        fault "pin order: $pin_name is on $layer_name, not [set pin_layer_$edge]"
      }
    }
  }
  set found [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  if {$found ne $expected} {
    set index 0
    while {[lindex $found $index] eq [lindex $expected $index]} {
      incr index
    }
    fault "pin order: on the $edge edge pin [expr {$index + 1}] is '[lindex $found $index]', the table gives\
      '[lindex $expected $index]'"
  }
  puts "pin order: $edge edge [llength $found] pins"
}
set file_order [lmap name $pin_names {expr {$name in $signal_pins ? $name : [continue]}}]
if {$file_order ne $listed} {
  fault "pin order: the pins of the abstract are not written in the order of the table"
}

# CONSTRAINTS
# Each mode's file must read on its own: no sourced file, no procedure, no reference pin, and every port budget
# a plain number against a clock. Its head names the reference arrivals that the budgets took.
foreach mode $env(HANDOFF_MODES) {
  set path [file join $handoff ${top}_$mode.sdc]
  if {![file exists $path]} {
    fault "constraints: $path is missing"
    continue
  }
  set budgets 0
  set arrivals 0
  set line_number 0
  foreach line [split [read_file $path] \n] {
    incr line_number
    if {[regexp {^\s*# -(max|min) budgets at (SS|FF): (early|late) arrival} $line]} {
      incr arrivals
    }
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*(source|proc|if|foreach|set|namespace)\s} $line] || [regexp {reference_pin|\$|/opt/} $line]} {
      fault "constraints: $mode line $line_number is not self-contained: [string range $line 0 80]"
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $line]} {
      incr budgets
      if {![regexp {^\s*\S+\s+-?[0-9]+(\.[0-9]+)?\s.*-clock\s} $line]} {
        fault "constraints: $mode line $line_number has no plain budget against a clock"
      }
    }
  }
  if {!$budgets || !$arrivals} {
    fault "constraints: $mode has $budgets port budgets and $arrivals arrival lines"
  }
  puts "constraints: $mode $budgets port budgets"
}

# NETLIST
# Instances and nets of the written netlist against the routed database, without the cells that have no signal
# pin. Escapes are taken out of names on both sides.
set logical {}
set physical 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signals 1
      break
    }
  }
  if {$signals} {
    dict set logical [string map {\\ ""} [$inst getName]] 1
  } else {
    incr physical
  }
}
# A net without wires has no parasitics, which is right only for an output that drives nothing.
set database_nets {}
set routed_nets {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  dict set database_nets $name 1
  if {[$net getWire] ne "NULL"} {
    dict set routed_nets $name 1
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fault "parasitics: net $name has [llength [$net getITerms]] pins and no wire"
  } else {
    incr unrouted
  }
}

proc compare {what label expected found} {
  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fault "$what: [dict size $found] $label against [dict size $expected] in the database,\
      [llength $missing] missing ([lrange $missing 0 2]) and [llength $extra] extra ([lrange $extra 0 2])"
  }
}

set netlist_file [file join $handoff $top.v]
set text [read_file $netlist_file]
set body_start [string first ";" $text]
set body_end [string last "endmodule" $text]
if {$body_start < 0 || $body_end < 0} {
  fault "netlist: $netlist_file holds no module"
  set text ""
} else {
  set text [string range $text $body_start+1 $body_end-1]
}
set instances {}
set nets {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)$} $statement -> kind high low name]} {
    if {$high eq ""} {
      dict set nets $name 1
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set nets "$name\[$bit\]" 1
      }
    }
  } elseif {[regexp {^(\S+)\s+\\?(\S+)\s*\(} $statement -> cell name]} {
    dict set instances $name 1
  } else {
    fault "netlist: statement not understood: [string range $statement 0 80]"
  }
}
compare netlist instances $logical $instances
compare netlist nets $database_nets $nets
puts "netlist: [dict size $instances] instances, [dict size $nets] nets; database [dict size $logical] instances\
  ($physical physical-only left out), [dict size $database_nets] nets"

# PARASITICS
foreach corner $env(HANDOFF_CORNERS) {
  set path [file join $handoff ${top}_$corner.spef]
  if {![file exists $path]} {
    fault "parasitics: $path is missing"
    continue
  }
  set text [read_file $path]
  set names {}
  foreach {line number name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $text] {
    dict set names $number $name
  }
  set found {}
  foreach {line net} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s} $text] {
    if {[regexp {^\*(\d+)$} $net -> number] && [dict exists $names $number]} {
      set net [dict get $names $number]
    }
    dict set found [string map {\\ ""} $net] 1
  }
  unset text
  compare "parasitics $corner" nets $routed_nets $found
  puts "parasitics: $corner [dict size $found] nets; database [dict size $routed_nets] routed nets\
    ($unrouted single-pin nets without wires left out)"
}

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text [lrange $faults 0 29] {
    puts "  $text"
  }
  exit 1
}
puts "PASS: abstract, pin order, constraints, netlist and parasitics of $top"
