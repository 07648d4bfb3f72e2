set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# TRUNK LAYERS
set trunks [clock_trunk_nets]
run_hook clock_trunk_layers $trunks $clock_layers
puts "[llength $trunks] clock trunk nets held to $clock_layers"

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $env(STAGE_REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup_and_hold $route_setup_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set global_wns [worst_slack -max]
set global_tns [total_negative_slack -max]
set global_hold [worst_slack -min]
puts [format "after global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $global_wns $global_tns $global_hold]
if {$global_wns < $route_least_wns} {
  error [format "setup WNS of %.1f ps at global route is below %.1f ps, too far off for detailed routing" $global_wns \
    $route_least_wns]
}

# DETAILED ROUTE
# A route that has not converged within the time limit stops with its markers left, and the stage fails.
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $env(STAGE_REPORTS)/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $route_time_limit
set channel [open $env(STAGE_REPORTS)/route_drc.rpt]
set markers [string trim [read $channel]]
close $channel
if {$markers ne ""} {
  error "detailed routing left markers, listed in $env(STAGE_REPORTS)/route_drc.rpt"
}
set antennas [check_antennas -report_file $env(STAGE_REPORTS)/antennas.rpt]

# FILLERS
place_fillers
global_connect
check_placement -verbose

# RESULTS
read_extracted_parasitics [string map {.odb.tmp .spef} $env(STAGE_DB)]
report_wns
report_tns
report_worst_slack -min
set summary [open $env(STAGE_REPORTS)/route.rpt w]
puts $summary [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $global_wns $global_tns $global_hold]
puts $summary [format "extracted: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, antenna violations %d" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $antennas]
close $summary

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
