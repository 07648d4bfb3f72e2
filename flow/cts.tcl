source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The functional constraints hold scan_en by case analysis,
# which would leave it out, so the case is lifted for the step.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
# Setup repair takes out buffers that it finds needless, port buffers among them, so these are kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, whose arrivals spread far from the registers'.
# Their clock pins leave the clock net here and join the register tree once it is built.
set sram_pins {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off core_clk"

# CLOCK TREES
run_hook clock_tree_estimates
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}[run_hook clock_tree_options]

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from an ungated net of core_clk that feeds
# leaf buffers or clock gates, first the one nearest to the pin. Once the tree is timed, each SRAM moves to the
# nearby feed whose arrival at its pin comes nearest to the registers' mean less a small lead, at the slow
# corner, and never earlier than a set limit. The lead takes part of the SRAM's 50 ps input hold off the hold
# buffers. The limit keeps the pins within the skew budget and the port register window, since the placement
# estimate reads a long clock feed about 15 ps later than extraction does. The buffer is sized for the SRAM's
# clock pin, which loads it like a whole leaf of registers.
proc drives_leaf {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [is_leaf_pin $load]} {
          return 1
        }
      }
    }
  }
  return 0
}

set feed_points {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_from $net core_clk]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_leaf_pin $iterm]} {
      set points {}
      break
    }
    if {[$iterm isInputSignal] && [drives_leaf [$iterm getInst]]} {
      lappend points [list $net [$iterm getInst]]
    }
  }
  lappend feed_points {*}$points
}

set index 0
set sram_buffers {}
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set nearest ""
  foreach point $feed_points {
    lassign $point feed_net load
    set box [$load getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $load
      set input_net $feed_net
      set best $distance
    }
  }
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_x [[[$iterm getInst] getBBox] xCenter]
  set x [expr {[$pin_box xCenter] + ([$pin_box xCenter] > $macro_x ? 1 : -1) * [ord::microns_to_dbu 2.0]}]
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $iterm]
  incr index
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_order.tcl]

# TIMING REPAIR
# The port budgets now count from the tree's mean arrival, and hold is repaired at the fast corner together
# with setup at the slow one.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
set arrivals [lmap pin [all_registers -edge_triggered -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $sram_clock_lead}]
set earliest [expr {$register_mean - $sram_clock_lead_limit}]
puts [format "registers' mean clock arrival at SS %.1f ps, SRAM target %.1f ps, no earlier than %.1f ps" \
  $register_mean $target $earliest]
foreach entry $sram_buffers {
  lassign $entry buffer iterm
  set pin_box [$iterm getBBox]
  set nets {}
  foreach point $feed_points {
    lassign $point feed_net load
    set box [$load getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {![dict exists $nets [$feed_net getName]] || $distance < [lindex [dict get $nets [$feed_net getName]] 1]} {
      dict set nets [$feed_net getName] [list $feed_net $distance]
    }
  }
  set nearest [lrange [lsort -real -index 1 [dict values $nets]] 0 [expr {$sram_clock_candidates - 1}]]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set best ""
  set latest ""
  foreach candidate $nearest {
    lassign $candidate feed_net distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $feed_net $arrival $distance]
    }
    if {$arrival < $earliest} {
      continue
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $feed_net $arrival $distance]
    }
  }
  if {$best eq ""} {
    set best $latest
  }
  lassign $best feed_net arrival distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed_net
  puts [format "%s: from %s, %.1f um away, arrival at SS %.1f ps" [[$iterm getInst] getName] [$feed_net getName] \
    [ord::dbu_to_microns $distance] $arrival]
}

# PORT REGISTERS
# Registers that the west and east ports reach through logic alone, or that drive them, must stay within the
# port register window of their mean arrival. One that the tree leaves too far from the mean, by the placement
# estimate at SS, moves to the nearby leaf net of the same clock gate, or of no gate, whose arrival at its clock
# pin comes nearest the mean. The target is half the window, because extraction moves single arrivals by up to
# about 15 ps. Only leaf nets are candidates: a register hung on a gate's own output loaded the gate and took
# every register behind it 70 ps later once routed (record c7). Only leaves whose buffer lies within
# port_register_reach count, since a move of 126 um gave a clock pin 62.8 ps of slew at TT, over sign-off's
# limit of 60 ps (record c11).
set registers {}
foreach cell [all_registers -edge_triggered -clock core_clk -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach iterm $sram_pins {
  dict set registers [[$iterm getInst] getName] 1
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]] && ![string match out_* [$bterm getName]]} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set port_registers [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_leaf_pin $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}
proc clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# The net at the top of a net's branch: the clock port's own net or a clock gate's output.
proc branch_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inputs [lmap input [[$iterm getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Leaf nets that feed no further level of the tree, by the branch that they belong to.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set leaf 0
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[is_leaf_pin $iterm]} {
        set leaf [expr {$leaf || ![[[$iterm getInst] getMaster] isBlock]}]
      } else {
        set feeds 1
      }
    }
  }
  if {$leaf && !$feeds} {
    dict lappend leaf_nets [[branch_root $net] getName] $net
  }
}

estimate_parasitics -placement
set port_pins {}
foreach inst [dict values $port_registers] {
  set iterm [clock_iterm $inst]
  if {$iterm ne "NULL"} {
    lappend port_pins $iterm
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap iterm $port_pins {clock_arrival $iterm}]] / [llength $port_pins]}]
puts [format "%d port registers, mean clock arrival at SS %.1f ps" [llength $port_pins] $port_mean]
set late_gates {}
foreach iterm $port_pins {
  set arrival [clock_arrival $iterm]
  set inst [$iterm getInst]
  set root [[branch_root [$iterm getNet]] getName]
  if {abs($arrival - $port_mean) <= $port_register_target || [[$inst getMaster] isBlock] ||
      ![dict exists $leaf_nets $root]} {
    continue
  }
  set box [$inst getBBox]
  set nearest {}
  foreach net [dict get $leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_box [[$driver getInst] getBBox]
        lappend nearest [list $net [expr {abs([$driver_box xCenter] - [$box xCenter]) + \
          abs([$driver_box yCenter] - [$box yCenter])}]]
      }
    }
  }
  set reach [ord::microns_to_dbu $port_register_reach]
  set nearest [lmap candidate $nearest {expr {[lindex $candidate 1] <= $reach ? $candidate : [continue]}}]
  set nearest [lrange [lsort -integer -index 1 $nearest] 0 [expr {$port_register_candidates - 1}]]
  set original [$iterm getNet]
  set best [list $original $arrival]
  foreach candidate $nearest {
    set net [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set value [clock_arrival $iterm]
    if {abs($value - $port_mean) < abs([lindex $best 1] - $port_mean)} {
      set best [list $net $value]
    }
  }
  if {[llength $nearest]} {
    $iterm disconnect
    $iterm connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "%s: %.1f ps, moved from %s to %s at %.1f ps" [$inst getName] $arrival [$original getName] \
      [[lindex $best 0] getName] [lindex $best 1]]
  } else {
    puts [format "%s: %.1f ps, no leaf net within %.0f um" [$inst getName] $arrival $port_register_reach]
  }
  if {abs([lindex $best 1] - $port_mean) > $port_register_target && ![llength [[branch_root $original] getBTerms]]} {
    dict lappend late_gates [branch_root $original] $iterm
  }

  # A leaf buffer left with no load goes, with its net.
  if {[llength [$original getITerms]] == 1 && ![llength [$original getBTerms]]} {
    set driver [[lindex [$original getITerms] 0] getInst]
    puts "[$driver getName] and [$original getName] removed, with no load left"
    dict set leaf_nets $root [lsearch -all -inline -not -exact [dict get $leaf_nets $root] $original]
    set feed_points [lmap point $feed_points {expr {[lindex $point 1] eq $driver ? [continue] : $point}}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $original
    estimate_parasitics -placement
  }
}

# A port register that no leaf of its clock gate brings near the mean takes the whole gate along: the gate's
# clock input moves to the nearby ungated net, among those that feed leaf buffers or clock gates, that brings
# the gate's port registers nearest the mean, as the SRAM clock feeds are chosen.
dict for {root_net iterms} $late_gates {
  set gate_pin NULL
  foreach driver [$root_net getITerms] {
    if {[$driver isOutputSignal]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set gate_pin $input
        }
      }
    }
  }
  if {$gate_pin eq "NULL"} {
    continue
  }
  set gate [$gate_pin getInst]
  set box [$gate getBBox]
  set nets {}
  foreach point $feed_points {
    lassign $point feed_net load
    set load_box [$load getBBox]
    set distance [expr {abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter])}]
    if {![dict exists $nets [$feed_net getName]] || $distance < [lindex [dict get $nets [$feed_net getName]] 1]} {
      dict set nets [$feed_net getName] [list $feed_net $distance]
    }
  }
  set original [$gate_pin getNet]
  set candidates [concat [list [list $original 0]] [lrange [lsort -integer -index 1 [dict values $nets]] 0 \
    [expr {$sram_clock_candidates - 1}]]]
  set best ""
  foreach candidate $candidates {
    set feed_net [lindex $candidate 0]
    $gate_pin disconnect
    $gate_pin connect $feed_net
    estimate_parasitics -placement
    set offset [tcl::mathfunc::max {*}[lmap iterm $iterms {expr {abs([clock_arrival $iterm] - $port_mean)}}]]
    if {$best eq "" || $offset < [lindex $best 1]} {
      set best [list $feed_net $offset]
    }
  }
  $gate_pin disconnect
  $gate_pin connect [lindex $best 0]
  puts [format "%s: clock from %s to %s, its port registers at most %.1f ps from the mean" [$gate getName] \
    [$original getName] [[lindex $best 0] getName] [lindex $best 1]]
}

estimate_parasitics -placement
report_clock_latency -clock core_clk
# Hold buffers pad a path in one cell where plain buffers take three. Scan chain hops and the SRAM inputs need
# most of them.
repair_setup_and_hold $cts_setup_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_clock_latency
report_wns
report_tns
report_worst_slack -min
set summary [open $env(STAGE_REPORTS)/cts.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min]]
close $summary

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
