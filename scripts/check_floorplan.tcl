set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir pin_order.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc microns {value} {
  ord::dbu_to_microns $value
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# SETTINGS
lassign $die_size die_width die_height
if {$aspect != 2.0 || abs($die_width - 2.0 * $die_height) > 1e-6} {
  fault "settings: aspect $aspect, die $die_width x $die_height, target 2:1"
}
if {$core_chains != 15 || $ring_chains != 1} {
  fault "settings: $core_chains core and $ring_chains ring chains, target 15 and 1"
}
proc layer_numbers {range} {
  lmap layer [split $range -] {string range $layer 1 end}
}
lassign [layer_numbers $signal_layers] low high
if {$low < 1 || $high > 7} {
  fault "settings: signal layers $signal_layers, allowed M1 to M7"
}
if {[layer_numbers $clock_layers] ne {5 7}} {
  fault "settings: clock layers $clock_layers, required M5 to M7"
}
foreach {edge layers} {west {M4 M6} east {M4 M6} north {M5 M7}} {
  if {[set pin_layer_$edge] ni $layers} {
    fault "settings: $edge pins on [set pin_layer_$edge], allowed $layers"
  }
}

# DATABASE
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_def $env(PLACED_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION AT THE FLOORPLAN
# The floorplan's cells are read from its DEF, and sized by the same LEF.
set channel [open $env(FLOORPLAN_DEF)]
set text [read $channel]
close $channel
set area 0.0
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)\s*[+;]} [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]] {
  set lef_master [$db findMaster $master]
  if {$lef_master eq "NULL"} {
    fault "floorplan: master $master is in no LEF"
  } elseif {[$lef_master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [microns [$lef_master getWidth]] * [microns [$lef_master getHeight]]}]
  }
}
set floorplan_utilization [expr {100.0 * $area / $core_area}]
if {abs($floorplan_utilization - 46.0) > 1.0} {
  fault [format "floorplan: utilization %.2f%%, target 46%% within 1%%" $floorplan_utilization]
}
set outline [expr {double([$die dx]) / [$die dy]}]
if {abs($outline - 2.0) > 0.01} {
  fault [format "floorplan: outline %.3f:1, target 2:1" $outline]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr macro_counts [[$inst getMaster] getName]
  }
}
foreach {master count} {fakeram7_2048x39 1 fakeram7_64x256 5 fakeram_256x128 8} {
  if {![dict exists $macro_counts $master] || [dict get $macro_counts $master] != $count} {
    fault "macros: expected $count $master"
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "macros: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macros: $name has orientation [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fault "macros: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "macros: $name lies outside the core"
  }

  # The pins lie on the west edge of the LEF. The room in front of them, up to the next macro or the core
  # edge, must hold a channel.
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set room [expr {$facing_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_east && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    } elseif {!$facing_east && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    }
  }
  if {[microns $room] < $min_channel} {
    fault [format "macros: %s has %.2f um in front of its pins, less than %.1f" $name [microns $room] $min_channel]
  }
}

# KEEP-OUTS
# No cell but taps within the halo of a macro, and a soft blockage in the mouth of every channel between a
# pair.
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1 macro
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fault "keep-out: [$inst getName] lies within $macro_halo um of $macro"
      }
    }
  }
}
if {$intruders > 5} {
  fault "keep-out: [expr {$intruders - 5}] more cells within the macro halos"
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] &&
        ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    fault "macros: [$inst getName] faces no R0 macro across a channel"
    continue
  }
  set mouth 0
  foreach blockage $soft {
    if {[$blockage xMin] >= [$box xMax] && [$blockage xMax] <= [[$partner getBBox] xMin] &&
        [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
      set mouth 1
    }
  }
  if {!$mouth} {
    fault "keep-out: no soft blockage in the channel of [$inst getName] and [$partner getName]"
  }
}

# PINS
set order [read_pin_order $env(INTERFACE_DOC)]
set listed {}
foreach edge {west east north} {
  set placed {}
  foreach name [dict get $order $edge] {
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fault "pins: $name of the pin order is no port"
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fault "pins: $name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set on_edge [switch $edge {
      west  { expr {[$box xMin] == [$die xMin]} }
      east  { expr {[$box xMax] == [$die xMax]} }
      north { expr {[$box yMax] == [$die yMax]} }
    }]
    if {!$on_edge} {
      fault "pins: $name is not on the $edge edge"
    }
    set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
    if {$vertical != ($edge eq "north") || [string range $layer 1 end] > 7} {
      fault "pins: $name on $layer, wrong for the $edge edge"
    }
    set position [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lappend placed [list $position $name]
    if {[dict exists $stripe_rules $layer]} {
      set pitch [[$box getTechLayer] getPitch]
      set width [expr {[dict get $stripe_rules $layer tracks] * $pitch}]
      set period [expr {[dict get $stripe_rules $layer every] * $pitch}]
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      if {$low % $period < $width || ($high - 1) % $period < $width || $high - $low >= $period} {
        fault "pins: $name lies in a reserved stripe of $layer"
      }
    }
  }
  set sorted [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  if {$sorted ne [lmap entry $placed {lindex $entry 1}]} {
    fault "pins: the $edge edge is out of the table's order"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    fault "pins: port [$bterm getName] is missing from the pin order"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {abs($clock_x - [microns [$die xMax]] / 2.0) > 1.0} {
  fault [format "pins: core_clk at x %.2f um, not at the middle of the north edge" $clock_x]
}

# LAYERS
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        fault "layers: [$net getName] has metal on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M7"} {
    fault "layers: the $supply pins are on [lsort -unique $layers], not on the M7 straps alone"
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_trace.tcl]

# VERDICT
puts [format "floorplan utilization %.2f%%, die %.2f x %.2f um, %d macros, %d ports" $floorplan_utilization \
  [microns [$die dx]] [microns [$die dy]] [llength $macros] [llength [$block getBTerms]]]
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "PASS: floorplan, pins, macros, keep-outs, layers and scan chains"
