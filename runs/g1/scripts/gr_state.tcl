# The route stage up to its global-route reading, on the trial's clock tree database, as flow/route.tcl runs it.
set ::clock_tree_built 1
set project [pwd]
source $project/flow/setup_corners.tcl
source $project/flow/rules.tcl
source $project/flow/clock_nets.tcl

set trunks [clock_trunk_nets]
run_hook clock_trunk_layers $trunks $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
set env(CLASSIFY_STAGE) global_route_before_repair_2c
set env(CLASSIFY_OUT) $env(NOTES_OUT)/global_route_before_repair_2c
source $env(NOTES)/classify_report.tcl

unset_dont_use $hold_buffers
global_route -start_incremental
repair_design
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin {*}[run_hook repair_options]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "after global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]
set env(CLASSIFY_STAGE) global_route_repaired_2c
set env(CLASSIFY_OUT) $env(NOTES_OUT)/global_route_repaired_2c
source $env(NOTES)/classify_report.tcl
write_db $env(GR_DB)
