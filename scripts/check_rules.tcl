set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir cell_classes.tcl]

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(RULES_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# PADDING
# Scan flops, clock gates, full adders and gates of four or more inputs keep the site on each side of them
# empty of every other cell.
set classes [cell_classes $env(SLOW_LIBS)]
set padded {}
foreach name [padded_cells $classes] {
  dict set padded $name 1
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fillers may stand in a padding site, since they hold no devices and the kit's DRC wants every row filled.
  # Decaps are spacers too, but hold devices.
  if {[$master isBlock] || ![$inst isPlaced] ||
      ([$master getType] eq "CORE_SPACER" && ![string match DECAP* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName] \
    [expr {[string match DECAP* [$master getName]] ? [$master getName] : ""}]]
}
set checked 0
set intrusions 0
set decap_sites 0
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 is_padded name decap_master
    incr checked $is_padded
    if {[llength $previous]} {
      lassign $previous px0 px1 previous_padded previous_name previous_decap_master
      if {($is_padded || $previous_padded) && $x0 - $px1 < $padding_sites * $site_width} {
        incr intrusions
        set decap [string trim "$decap_master $previous_decap_master"]
        if {$decap ne ""} {
          incr decap_sites
        }
        if {$intrusions <= 10} {
          set what [expr {$decap ne "" ? ", a decap ($decap) in the padding site" : ""}]
          fault "padding: $previous_name and $name at y [microns $y] are [microns [expr {$x0 - $px1}]] um apart$what"
        }
      }
    }
    set previous $cell
  }
}
if {$intrusions > 10} {
  fault "padding: [expr {$intrusions - 10}] more intrusions"
}
puts "padding: $checked padded cells checked, $intrusions intrusions, $decap_sites of them by a decap"

# RESERVED STRIPES
# No block metal on M6 or M7 inside a stripe: supply wires and vias, signal wires and vias, and pins.
proc in_stripe {layer box} {
  set name [$layer getName]
  if {![dict exists $::stripe_rules $name]} {
    return 0
  }
  set pitch [$layer getPitch]
  set width [expr {[dict get $::stripe_rules $name tracks] * $pitch}]
  set period [expr {[dict get $::stripe_rules $name every] * $pitch}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set low [$box xMin]
    set high [$box xMax]
  } else {
    set low [$box yMin]
    set high [$box yMax]
  }
  expr {$low % $period < $width || $high > ($low / $period + 1) * $period}
}

set shapes 0
set stripe_metal 0
proc stripe_fault {net layer box} {
  incr ::stripe_metal
  if {$::stripe_metal <= 10} {
    fault "stripes: $net has [$layer getName] metal at ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]])"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[in_stripe $layer $box]} {
            stripe_fault [$net getName] $layer $box
          }
        }
      } elseif {[in_stripe [$box getTechLayer] $box]} {
        stripe_fault [$net getName] [$box getTechLayer] $box
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      incr shapes
      if {[$shape isVia]} {
        continue
      }
      if {[in_stripe [$shape getTechLayer] [$shape getBox]]} {
        stripe_fault [$net getName] [$shape getTechLayer] [$shape getBox]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr shapes
      if {[in_stripe [$box getTechLayer] $box]} {
        stripe_fault [$bterm getName] [$box getTechLayer] $box
      }
    }
  }
}
if {$stripe_metal > 10} {
  fault "stripes: [expr {$stripe_metal - 10}] more shapes in reserved stripes"
}
puts "stripes: $shapes shapes checked, $stripe_metal in reserved stripes"

# CLOCK TRUNKS
# Trunks are classed as the flow's routing stages class them (clock_trunk_nets), so a net that clocks registers
# and also feeds buffers or gates counts as a trunk here too. Their wires lie on M5 to M7; vias and the short
# stubs that reach a cell pin are not counted.
source [file join $flow_dir clock_nets.tcl]
lassign [lmap layer [split $clock_layers -] {[$tech findLayer $layer] getRoutingLevel}] lowest highest
set stub [ord::microns_to_dbu 1.5]
set trunks 0
set routed 0
set off_layers 0
foreach net [clock_trunk_nets] {
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {($level < $lowest || $level > $highest) && [$shape getLength] > $stub} {
      incr off_layers
      if {$off_layers <= 10} {
        fault "clock: trunk [$net getName] runs [microns [$shape getLength]] um on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {$off_layers > 10} {
  fault "clock: [expr {$off_layers - 10}] more trunk wires off $clock_layers"
}
puts "clock trunks: $trunks nets, $routed routed, $off_layers wires off $clock_layers"

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "PASS: padding, reserved stripes and clock trunk layers"
