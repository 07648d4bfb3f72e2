set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir cell_classes.tcl]

# LAYOUT
foreach file [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $env(SPARES_DEF)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
if {[catch {read_def $env(SPARES_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL: $env(SPARES_DEF) could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}
set classes [cell_classes $env(SLOW_LIBS)]
proc has_class {master class} {
  expr {[dict exists $::classes $master] && $class in [dict get $::classes $master]}
}

# EXPECTED COUNT
if {[info exists env(SPARE_KITS)] && $env(SPARE_KITS) ne ""} {
  set expected $env(SPARE_KITS)
  set expected_from SPARE_KITS
} elseif {[info exists spare_kits]} {
  set expected $spare_kits
  set expected_from settings
} else {
  set expected ""
  fault "kits: no expected kit count, neither SPARE_KITS nor spare_kits in the settings"
}
if {$expected ne "" && ![string is integer -strict $expected]} {
  fault "kits: expected kit count $expected ($expected_from) is not a number"
  set expected ""
}

# KITS
# An instance belongs to kit NNN by its name, spare_kNNN_ROLE, and a kit is complete when every role of the
# kit and the tie cell stand in it with their own masters.
set roles [dict create {*}$spare_kit tie $spare_tie]
set prefix [string trimright $spare_pattern *]
set spares {}
set kits {}
set kit_of {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} {
    continue
  }
  lappend spares $inst
  dict incr masters [[$inst getMaster] getName]
  if {[regexp "^(${prefix}\[0-9\]+)_(.+)\$" $name -> kit role]} {
    dict set kits $kit $role $inst
    dict set kit_of $name [list $kit $role]
  } else {
    fault "kits: $name ([[$inst getMaster] getName]) belongs to no kit"
  }
}

set complete {}
dict for {kit cells} $kits {
  set problems {}
  dict for {role master} $roles {
    if {![dict exists $cells $role]} {
      lappend problems "no $role"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend problems "$role is [[[dict get $cells $role] getMaster] getName], not $master"
    }
  }
  foreach role [dict keys $cells] {
    if {![dict exists $roles $role]} {
      lappend problems "unknown role $role"
    }
  }
  if {[llength $problems]} {
    fault "kits: $kit is incomplete ([join $problems {, }]), so its [dict size $cells] cells stand outside a complete kit"
  } else {
    lappend complete $kit
  }
}
if {$expected ne "" && [llength $complete] != $expected} {
  fault "kits: [llength $complete] complete kits, $expected expected ($expected_from)"
}
puts [format "kits: %d complete of %d, %d spare instances, expected %s" [llength $complete] [dict size $kits] \
  [llength $spares] [expr {$expected eq "" ? "none" : "$expected ($expected_from)"}]]
foreach master [lsort [dict keys $masters]] {
  puts [format "master %-24s %5d" $master [dict get $masters $master]]
}

# USED SPARES
# SPARES_USED names the list that a metal-only change writes: one line "kit role instance pin net" for every
# signal pin of every spare it used, with "-" for an open output. Listed spares are held to the list instead of
# the tie-off, and the reach of the kits is then a figure of the unused kits alone.
set used {}
set used_kits {}
set used_mode [expr {[info exists env(SPARES_USED)] && $env(SPARES_USED) ne ""}]
if {$used_mode} {
  if {[catch {open $env(SPARES_USED)} channel]} {
    puts "FAIL: $env(SPARES_USED) could not be read: $channel"
    exit 1
  }
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
      fault "used: line $number of $env(SPARES_USED) has [llength $fields] fields, not kit role instance pin net"
      continue
    }
    lassign $fields kit role name pin net_name
    if {[$block findInst $name] eq "NULL"} {
      fault "used: $name of line $number is no instance"
    } elseif {![dict exists $kit_of $name] || [dict get $kit_of $name] ne [list $kit $role]} {
      fault "used: $name of line $number is not role $role of kit $kit"
    } elseif {[dict exists $used $name $pin]} {
      fault "used: $name/$pin is listed twice"
    } else {
      dict set used $name $pin $net_name
      dict set used_kits $kit 1
    }
  }
  close $channel
}

# CLOCK SOURCE
# Walks back from a flop's clock net to the port. Only cells with one signal input are passed, so a clock gate
# or any other logic on the way stops the walk. Results are kept per net, since the spares share leaf nets.
set spare_flops_on [dict create {*}[concat {*}[lmap port $spare_clocks {list $port 0}]]]
set clock_reason {}
proc clock_fault {net port} {
  set start [list $port [$net getName]]
  if {[dict exists $::clock_reason $start]} {
    return [dict get $::clock_reason $start]
  }
  set reason "no $port port within 64 levels"
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      $bterm getName
    }]
    if {[llength $ports]} {
      set reason [expr {$port in $ports ? "" : "comes from port [join $ports {, }]"}]
      break
    }
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1} {
      set reason "net [$net getName] has [llength $drivers] drivers"
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[has_class $master clock_gate]} {
      set reason "clock gate [$inst getName] ($master) on the way"
      break
    }
    if {[llength $inputs] != 1 || [has_class $master flop]} {
      set reason "[$inst getName] ($master) on the way is no buffer or inverter"
      break
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      set reason "[$inst getName] ($master) on the way has no input net"
      break
    }
  }
  dict set ::clock_reason $start $reason
  return $reason
}

# TIE-OFF
set inputs 0
set outputs 0
set clocks 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $used $name]} {
    continue
  }
  # A spare outside every kit has no tie net of its own, so only its outputs and clock are checked.
  lassign [expr {[dict exists $kit_of $name] ? [dict get $kit_of $name] : {{} {}}}] kit role
  set tie_name [expr {$kit eq "" ? "" : "${kit}_tie_lo"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$role eq "tie"} {
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          fault "tie-off: $name/$pin is on $net_name, not $tie_name"
        }
      } elseif {$net ne "NULL"} {
        fault "tie-off: output $name/$pin is on $net_name"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$pin eq $spare_clock_pin && [has_class $master flop]} {
        incr clocks
        if {$net eq "NULL"} {
          fault "tie-off: clock pin $name/$pin has no net"
        } else {
          set reasons {}
          foreach port $spare_clocks {
            set reason [clock_fault $net $port]
            if {$reason eq ""} {
              dict incr spare_flops_on $port
              break
            }
            lappend reasons "$port: $reason"
          }
          if {[llength $reasons] == [llength $spare_clocks]} {
            fault "tie-off: clock pin $name/$pin on [$net getName] is ungated from none of $spare_clocks\
              ([join $reasons {; }])"
          }
        }
      } else {
        incr inputs
        if {$tie_name ne "" && ($net eq "NULL" || [$net getName] ne $tie_name)} {
          fault "tie-off: input $name/$pin is on $net_name, not $tie_name"
        }
      }
    }
  }
}

# A used flop hangs on an ungated leaf of the clock of the register that it now holds, which may be either.
set used_clock_ports $spare_clocks
set used_pins 0
dict for {name listed} $used {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    dict set found $pin $net_name
    if {![dict exists $listed $pin]} {
      fault "used: $name/$pin is on $net_name and has no line in the list"
      continue
    }
    incr used_pins
    set expected [dict get $listed $pin]
    if {$net_name ne $expected} {
      fault "used: $name/$pin is on $net_name, the list says $expected"
    }
    if {$pin ne $spare_clock_pin || ![has_class [$master getName] flop]} {
      continue
    }
    if {$net eq "NULL"} {
      fault "used: clock pin $name/$pin has no net"
      continue
    }
    set reasons {}
    foreach port $used_clock_ports {
      set reason [clock_fault $net $port]
      if {$reason eq ""} {
        puts "used: clock pin $name/$pin on $net_name, ungated from $port"
        break
      }
      lappend reasons "$port: $reason"
    }
    if {[llength $reasons] == [llength $used_clock_ports]} {
      fault "used: clock pin $name/$pin on $net_name is on no ungated clock leaf ([join $reasons {; }])"
    }
  }
  foreach pin [dict keys $listed] {
    if {![dict exists $found $pin]} {
      fault "used: $name ([$master getName]) has no signal pin $pin"
    }
  }
  puts [format "used: %-20s %-22s %d pins, %s" $name [$master getName] [dict size $found] \
    [join [lmap {pin net_name} $found {list $pin $net_name}] {, }]]
}
if {$used_mode} {
  puts "used: [dict size $used] spares listed in $env(SPARES_USED), $used_pins pins checked"
}

# Each tie net is driven by its own tie cell and loads only its own kit.
set tie_nets 0
foreach kit [dict keys $kits] {
  set net [$block findNet ${kit}_tie_lo]
  if {$net eq "NULL"} {
    fault "tie-off: no net ${kit}_tie_lo"
    continue
  }
  incr tie_nets
  foreach bterm [$net getBTerms] {
    fault "tie-off: [$net getName] reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $other ne "${kit}_tie"} {
      fault "tie-off: [$net getName] is driven by $other/$pin"
    } elseif {[$iterm isInputSignal] && ![string match ${kit}_* $other]} {
      fault "tie-off: [$net getName] loads $other/$pin outside its kit"
    }
  }
}
puts "tie-off: $inputs inputs, $outputs outputs, $clocks clock pins and $tie_nets tie nets checked"
puts "clocks: unused spare flops [join [lmap {port count} $spare_flops_on {list $count on $port}] {, }]"
# The ring kits' flops hang on ring_clk, so that a change to a ring register needs no clock move.
set ring_spare_flops [expr {2 * $spare_ring_kits}]
if {!$used_mode && [dict get $spare_flops_on ring_clk] < $ring_spare_flops} {
  fault "clocks: [dict get $spare_flops_on ring_clk] spare flops on ring_clk, fewer than $ring_spare_flops"
}

# PADDING
# As in the rule check, fillers may stand in a padding site and decaps, which hold devices, may not.
set padded {}
foreach master [padded_cells $classes] {
  dict set padded $master 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room [expr {$padding_sites * $site_width}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] ||
      ([$master getType] eq "CORE_SPACER" && ![string match DECAP* [$master getName]])} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set checked 0
set intrusions 0
foreach inst $spares {
  if {![dict exists $padded [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault "padding: $name is not placed"
    continue
  }
  incr checked
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell other_x0 other_x1 other
    if {$other ne $name && $other_x1 > $x0 - $room && $other_x0 < $x1 + $room} {
      incr intrusions
      set gap [expr {$other_x0 >= $x1 ? $other_x0 - $x1 : $x0 - $other_x1}]
      fault "padding: $other is [microns $gap] um from $name at y [microns [$box yMin]]"
    }
  }
}
puts "padding: $checked padded spares checked, $intrusions intrusions, free sites on each side: $padding_sites"

# KIT CENTRES
set centres {}
set unused_centres {}
foreach kit $complete {
  set x0 {}
  foreach inst [dict values [dict get $kits $kit]] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend centres [list [expr {([ord::dbu_to_microns $x0] + [ord::dbu_to_microns $x1]) / 2}] \
    [expr {([ord::dbu_to_microns $y0] + [ord::dbu_to_microns $y1]) / 2}]]
  if {![dict exists $used_kits $kit]} {
    lappend unused_centres [lindex $centres end]
  }
}

# DISTANCE
# From the centre of every logic cell to the centre of its nearest complete kit. With used spares the reach
# rule stays the base layout's, and the distance to the nearest unused kit is reported for the next spare plan.
set distances {}
set farthest ""
set largest 0.0
set reach_centres [expr {$used_mode ? $unused_centres : $centres}]
if {![llength $reach_centres]} {
  fault "distance: no [expr {$used_mode ? "unused " : ""}]complete kit to measure from"
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match $spare_pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    set nearest Inf
    foreach centre $reach_centres {
      lassign $centre kit_x kit_y
      set nearest [expr {min($nearest, hypot($x - $kit_x, $y - $kit_y))}]
    }
    lappend distances $nearest
    if {$nearest > $largest} {
      set largest $nearest
      set farthest [$inst getName]
    }
  }
}
if {[llength $distances]} {
  set sorted [lsort -real $distances]
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set percentile [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
}
if {[llength $distances] && $used_mode} {
  puts [format "distance: %d logic cells to the %d unused kits of %d, largest %.1f um (%s), mean %.1f um, 95th percentile %.1f um, not judged" \
    [llength $distances] [llength $unused_centres] [llength $centres] $largest $farthest $mean $percentile]
} elseif {[llength $distances]} {
  puts [format "distance: %d logic cells, largest %.1f um (%s), mean %.1f um, 95th percentile %.1f um, limit %.1f um" \
    [llength $distances] $largest $farthest $mean $percentile $spare_reach]
  set beyond 0
  foreach distance $distances {
    if {$distance > $spare_reach} {
      incr beyond
    }
  }
  if {$beyond} {
    fault [format "distance: %d logic cells lie over %.1f um from the nearest kit, the farthest %s at %.1f um" \
      $beyond $spare_reach $farthest $largest]
  }
}

# KITS PER REGION
# Regions scale with the die as the macro placement scales them. The density counts the region's area off
# the macros, where a kit can stand.
set die [$block getDieArea]
set x_scale [expr {[ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]] / $plan_width}]
set y_scale [expr {[ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]] / $plan_height}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
set placed_in {}
foreach {region box} $plan_regions {
  lassign $box x0 y0 x1 y1
  set scaled [list [expr {$x0 * $x_scale}] [expr {$y0 * $y_scale}] [expr {$x1 * $x_scale}] [expr {$y1 * $y_scale}]]
  lassign $scaled x0 y0 x1 y1
  set area [overlap $scaled $scaled]
  foreach macro $macro_boxes {
    set area [expr {$area - [overlap $scaled $macro]}]
  }
  set count 0
  set index 0
  foreach centre $centres {
    lassign $centre x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
      dict set placed_in $index 1
    }
    incr index
  }
  puts [format "region %-13s %3d kits in %7.0f um2 off macros, %.2f kits per 1000 um2" $region $count $area \
    [expr {$area > 0 ? 1000.0 * $count / $area : 0.0}]]
}
puts [format "region %-13s %3d kits" "(outside)" [expr {[llength $centres] - [dict size $placed_in]}]]

# VERDICT
if {[llength $faults]} {
  puts "FAIL: [llength $faults] faults"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
if {$used_mode} {
  puts "PASS: [llength $complete] spare kits complete and padded, [dict size $used] used spares as listed, the others tied off"
} else {
  puts "PASS: [llength $complete] spare kits complete, tied off, padded and within $spare_reach um of every logic cell"
}
