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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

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
estimate_parasitics -placement
report_clock_latency -clock core_clk
# The kit's bar on its smallest cells also takes the hold buffers, which pad a path in one cell where plain
# buffers take three. Scan chain hops and the SRAM inputs need most of them.
unset_dont_use $hold_buffers
repair_timing -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin {*}[run_hook repair_options]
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
