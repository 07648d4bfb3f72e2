set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# One repair round on the routed layout: the cells of the round are placed among the fixed ones, and the
# router reroutes only the nets whose pins changed or moved. An empty setup margin repairs hold alone.
proc repair_round {setup_margin hold_margin {electrical 0}} {
  remove_fillers
  run_hook clock_trunk_layers [clock_trunk_nets] $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  repair_setup_and_hold $setup_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom top
  detailed_route -output_drc $::env(STAGE_REPORTS)/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  place_fillers
  global_connect
  check_placement -verbose
  read_extracted_parasitics [string map {.odb.tmp .spef} $::env(STAGE_DB)]
}

proc slacks {} {
  list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]
}

# FUNCTIONAL MODE
read_extracted_parasitics [string map {.odb.tmp .spef} $env(STAGE_DB)]
set functional_before [slacks]
set rounds {}
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin} {
  repair_round $eco_setup_margin $eco_hold_margin
  lappend rounds functional
}
# A round's reroute can detour a net that it touched, which the extraction then shows as a setup miss (a FIFO
# read-data net at 1.2 GHz, -46.1 ps, record c9). Such a miss gets a second round on the new extraction, which
# aims at the route stage's margin alone, so that it changes as little as it can.
if {[worst_slack -max] < 0} {
  repair_round $route_setup_margin $eco_hold_margin
  lappend rounds functional
}
set functional_after [slacks]

# SCAN SHIFT
# In the functional mode scan_en is held low, so its paths into the scan enables are timed in the shift mode
# alone. Its constraints are read over the functional ones, with the case on scan_en lifted, for a round of hold
# and slew repair. The clock gate copies that the tree builder makes join the scan enable net after its buffers
# were placed, and the case had hidden their slew from every repair (two SE pins at 355.9 ps against 320 ps at
# 1.2 GHz, record c9).
read_sdc $env(SCAN_SDC)
unset_case_analysis [get_ports scan_en]
set shift_before [worst_slack -min]
set slews_before [sta::max_slew_violation_count]
if {$shift_before < $eco_hold_margin || $slews_before > 0} {
  repair_round "" $eco_hold_margin 1
  lappend rounds scan_shift
}
set shift_after [worst_slack -min]
set slews_after [sta::max_slew_violation_count]

# RESULTS
set summary [open $env(STAGE_REPORTS)/eco.rpt w]
puts $summary "repair rounds: [expr {[llength $rounds] ? [join $rounds {, }] : {none}}]"
puts $summary [format "functional before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" {*}$functional_before]
puts $summary [format "functional after:  setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" {*}$functional_after]
puts $summary [format "scan shift hold WNS: %.1f ps before, %.1f ps after" $shift_before $shift_after]
puts $summary "scan shift slew violations: $slews_before before, $slews_after after"
close $summary

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
