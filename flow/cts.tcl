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
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest ungated
# leaf buffer of core_clk, so that the pin sees a leaf's delay without loading that leaf. The buffer is sized
# for the SRAM's clock pin, which loads it like a whole leaf of registers.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_from $net core_clk]} {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_leaf_pin $iterm]} {
      incr registers
    }
  }
  if {$registers && $driver ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
  }
}

set index 0
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set nearest ""
  foreach buffer $leaf_buffers {
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set input_net [[$nearest findITerm A] getNet]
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
  puts [format "%s: beside %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [ord::dbu_to_microns $best]]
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
report_clock_latency -clock core_clk
# The kit's bar on its smallest cells also takes the hold buffers, which pad a path in one cell where plain
# buffers take three. Scan chain hops and the SRAM inputs need most of them.
unset_dont_use $hold_buffers
repair_timing -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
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
