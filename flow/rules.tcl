source [file join [file dirname [info script]] cell_classes.tcl]

# PADDING
set padded_masters {}
foreach name [padded_cells [cell_classes $env(SLOW_LIBS)]] {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && ![$master isBlock]} {
    lappend padded_masters $name
  }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "placement padding of $padding_sites site on [llength $padded_masters] masters"

# Decaps hold devices, so none may stand in a padding site. The filler step's decaps there give way to fillers,
# which hold none.
proc place_fillers {} {
  filler_placement $::filler_cells
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set padded {}
  foreach name $::padded_masters {
    dict set padded $name 1
  }
  set reserved {}
  set decaps {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match DECAP* $name]} {
      lappend decaps $inst
    } elseif {[dict exists $padded $name]} {
      for {set site 1} {$site <= $::padding_sites} {incr site} {
        dict set reserved [$box yMin],[expr {[$box xMin] / $site_width - $site}] 1
        dict set reserved [$box yMin],[expr {[$box xMax] / $site_width + $site - 1}] 1
      }
    }
  }
  set removed 0
  foreach inst $decaps {
    set box [$inst getBBox]
    for {set site [expr {[$box xMin] / $site_width}]} {$site < [$box xMax] / $site_width} {incr site} {
      if {[dict exists $reserved [$box yMin],$site]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  filler_placement [lsearch -all -inline $::filler_cells FILLER*]
  puts "$removed decaps in padding sites replaced by fillers"
}

# RESERVED STRIPES
# Routing blockages over every stripe, counted from the die origin. The supply straps are drawn between them.
set die [$block getDieArea]
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name rule} $stripe_rules {
  set layer [$tech findLayer $name]
  set stripe_width [expr {[dict get $rule tracks] * [$layer getPitch]}]
  set stripe_period [expr {[dict get $rule every] * [$layer getPitch]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set span [expr {$vertical ? [$die xMax] : [$die yMax]}]
  for {set low 0} {$low < $span} {incr low $stripe_period} {
    set high [expr {min($low + $stripe_width, $span)}]
    if {$vertical} {
      set stripe [list $name $low [$die yMin] $high [$die yMax]]
    } else {
      set stripe [list $name [$die xMin] $low [$die xMax] $high]
    }
    if {$stripe ni $existing} {
      odb::dbObstruction_create $block $layer {*}[lrange $stripe 1 end]
    }
  }
}

# CLOCK LAYERS
# Clock nets that reach no register or macro clock pin route on M5 to M7, and clock wires are estimated on M5.
# This binds from the clock tree on.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
