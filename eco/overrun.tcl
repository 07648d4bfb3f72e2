set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup_corners.tcl]
source [file join [file dirname [info script]] .. flow clock_nets.tcl]

# TAPS
# Nets of the base that the change reads, found by their function (eco/find_taps.py).
set taps [dict create]
set registers [dict create]
set channel [open $env(ECO_TAPS)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "tap"} {
    dict set taps [lindex $line 1] [$block findNet [lindex $line 2]]
  } elseif {[lindex $line 0] eq "register"} {
    dict set registers [lindex $line 1] [$block findInst [lindex $line 2]]
  }
}
close $channel
dict for {name net} $taps {
  if {$net eq "NULL"} {
    puts "FAIL: tap $name is not a net of the base"
    exit 1
  }
}

proc tap {name} {
  dict get $::taps $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

# SPARE CHOICE
# Each cell of the change takes the nearest unused spare of its role to the mean place of the cells that drive
# its inputs. Distance is Manhattan, and the instance name breaks a tie.
set used {}
proc mean_place {nets} {
  set xs 0
  set ys 0
  set count 0
  foreach net $nets {
    set place [driver_place $net]
    if {$place ne {}} {
      incr xs [lindex $place 0]
      incr ys [lindex $place 1]
      incr count
    }
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

proc take_spare {roles x y what} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$name in $::used} {
      continue
    }
    set match 0
    foreach role $roles {
      if {[string match "spare_k*_$role" $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "FAIL: no unused spare of role $roles is left"
    exit 1
  }
  lappend ::used [$best getName]
  puts [format "spare %-22s %5.1f um from %s" [$best getName] [ord::dbu_to_microns $best_distance] $what]
  return $best
}

# CONNECTIONS
# Every net whose pins change loses its wires, so that the router lays it afresh.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

# The spares and their tie nets are dont-touch for the flow's repairs. Each edit lifts the mark for itself and
# sets it again, so the router's repairs keep off them afterwards too.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_overrun_$name]
  touch $net
  return $net
}

# A gate of the change on the nearest spare of its role. An inverter may be either of a kit's two.
proc place_gate {role output inputs} {
  set roles [expr {$role eq "inv" ? {inv0 inv1} : [list $role]}]
  set inst [take_spare $roles {*}[mean_place [dict values $inputs]] "the drivers of [$output getName]"]
  dict for {pin net} $inputs {
    connect $inst $pin $net
  }
  connect $inst Y $output
  return $inst
}

# INCREMENTAL ROUTE
# The router records from here which nets change. Trunks keep their layers, as in the flow's routing stages.
run_hook clock_trunk_layers [clock_trunk_nets] $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# THE OVERRUN REGISTER
# A spare scan flop near busy. It stores the complement of overrun, so that its QN, the only output of the
# kit's scan flop, carries overrun itself. That net takes the RTL register's name, by which equivalence pairs a
# register whose cell was renamed.
set flop [take_spare {flop0 flop1} {*}[centre [dict get $registers busy]] busy]
set overrun [odb::dbNet_create $block u_ring.overrun]
touch $overrun
set next_state_n [new_net next_n]
connect $flop QN $overrun
connect $flop D $next_state_n

# CLOCK
# The flop leaves core_clk's tree for the ungated ring clock leaf of busy, dropped and error.
set leaf [tap overrun_clock]
if {![ungated_from $leaf ring_clk]} {
  puts "FAIL: [$leaf getName] is not an ungated ring_clk net"
  exit 1
}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal] && ![is_leaf_pin $iterm]} {
    puts "FAIL: [$leaf getName] also feeds [[$iterm getInst] getName]"
    exit 1
  }
}
connect $flop CLK $leaf

# SCAN
# The flop joins the ring chain between two chain flops of the same leaf, at the link that it lengthens least:
# the net into the later flop's SI now feeds the new flop's SI, and the new flop's QN feeds the later SI.
set best_link ""
set best_added 0
lassign [centre $flop] fx fy
foreach iterm [$leaf getITerms] {
  set later [$iterm getInst]
  if {![$iterm isInputSignal] || [$later findITerm SI] eq "NULL" || $later eq $flop} {
    continue
  }
  set link [[$later findITerm SI] getNet]
  if {$link eq "NULL"} {
    continue
  }
  set earlier ""
  foreach driver [$link getITerms] {
    if {[$driver isOutputSignal]} {
      set earlier [$driver getInst]
    }
  }
  if {$earlier eq "" || [$earlier findITerm SI] eq "NULL" || [[$earlier findITerm CLK] getNet] ne $leaf} {
    continue
  }
  lassign [centre $earlier] ex ey
  lassign [centre $later] lx ly
  set added [expr {abs($ex - $fx) + abs($ey - $fy) + abs($fx - $lx) + abs($fy - $ly) - abs($ex - $lx) - abs($ey - $ly)}]
  if {$best_link eq "" || $added < $best_added || ($added == $best_added && [$later getName] < [[lindex $best_link 1] getName])} {
    set best_link [list $earlier $later $link]
    set best_added $added
  }
}
if {$best_link eq ""} {
  puts "FAIL: no chain link between two flops of [$leaf getName]"
  exit 1
}
lassign $best_link earlier later link
connect $flop SI $link
connect $later SI $overrun
connect $flop SE [[$later findITerm SE] getNet]
puts [format "chain link %s -> %s, %.1f um longer" [$earlier getName] [$later getName] [ord::dbu_to_microns $best_added]]

# SET, CLEAR AND NEXT STATE
# overrun_next = busy & write_access & class | not_reset & overrun & !(write_status & data_3), where class is
# TABLE, INDEX, COMMAND or DATA0 to DATA15, and the flop takes its complement. A write access already holds the
# reset term.
set low_23 [new_net low_23]
place_gate or2 $low_23 [dict create A [tap low_nibble_2] B [tap low_nibble_3]]
set low_class [new_net low_class]
place_gate oa21 $low_class [dict create A1 [tap low_nibble_4] A2 $low_23 B [tap low_range]]
set data_range [new_net data_range]
place_gate inv $data_range [dict create A [tap not_data_range]]
set class_write [new_net class_write]
place_gate oa21 $class_write [dict create A1 $data_range A2 $low_class B [tap write_access]]
set write_status [new_net write_status]
place_gate and2 $write_status [dict create A [tap write_access] B [tap address_status]]
set clear_n [new_net clear_n]
place_gate nand2 $clear_n [dict create A $write_status B [tap data_3]]
set keep [new_net keep]
place_gate and2 $keep [dict create A $overrun B $clear_n]
set next_state [new_net next]
place_gate ao22 $next_state [dict create A1 [tap busy] A2 $class_write B1 [tap not_reset] B2 $keep]
place_gate inv $next_state_n [dict create A $next_state]

# READ PATH
# STATUS bit 3 reads 0 in the base, so overrun is ORed into the read data bit ahead of its ring output register.
# The term takes the read data select, which a command word overrides, so that it equals the RTL's priority in
# every state and not only in those that the ring can reach.
set read_status [new_net read_status]
place_gate and2 $read_status [dict create A [tap read_select] B [tap address_status]]
set read_data [tap read_data_3]
set read_data_new [new_net read_data_3]
connect [dict get $registers ring_out_data_3] D $read_data_new
place_gate ao22 $read_data_new [dict create A1 $read_status A2 $overrun B1 $read_data B2 $read_data]

# SPARES USED
set channel [open $env(ECO_SPARES_OUT) w]
puts $channel "# Spare cells that release 1.4's overrun change uses on the base of grade $env(GRADE), with the net of"
puts $channel "# every signal pin. Generated by eco/overrun.tcl; do not edit."
puts $channel "# kit role instance pin net"
foreach name [lsort $used] {
  set inst [$block findInst $name]
  regexp {^(spare_k[0-9]+)_(.+)$} $name -> kit role
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel [format "%s %s %s %s %s" $kit $role $name [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
close $channel

# ROUTE THE TOUCHED NETS
puts "[llength $touched] nets rerouted: [lsort [lmap net $touched {$net getName}]]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $env(STAGE_REPORTS)/overrun_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $route_time_limit
set channel [open $env(STAGE_REPORTS)/overrun_drc.rpt]
set markers [string trim [read $channel]]
close $channel
if {$markers ne ""} {
  error "detailed routing left markers, listed in $env(STAGE_REPORTS)/overrun_drc.rpt"
}
check_placement -verbose

# RING TIMING
read_extracted_parasitics [string map {.odb.tmp .spef} $env(STAGE_DB)]
set summary [open $env(STAGE_REPORTS)/overrun.rpt w]
puts $summary "spares used: [llength $used]"
puts $summary "nets rerouted: [llength $touched]"
foreach corner {slow fast} {
  puts $summary [format "%s: setup WNS %.1f ps, hold WNS %.1f ps; ring_clk group setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [sta::time_sta_ui [[lindex [find_timing_paths -group_path_count 1 -path_group ring_clk -corner $corner -path_delay max] 0] slack]] \
    [sta::time_sta_ui [[lindex [find_timing_paths -group_path_count 1 -path_group ring_clk -corner $corner -path_delay min] 0] slack]]]
}
close $summary
report_checks -path_delay min -corner fast -through [get_pins [$flop getName]/D] -format full_clock_expanded
report_checks -path_delay min -corner fast -through [get_pins [$later getName]/SI]

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
