# Setup paths at SS of one stage, written as JSON for classify.py: every endpoint below 0 and the worst
# endpoints of each path group, one path an endpoint.
set stage $env(CLASSIFY_STAGE)
set parasitics $env(CLASSIFY_PARASITICS)
set out $env(CLASSIFY_OUT)
set project [pwd]

# SLOW CORNER ALONE
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $env(CLASSIFY_DB)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Extracted parasitics go in ahead of the constraints, since the port budgets count from clock arrivals.
if {$env(CLASSIFY_PROPAGATED)} {
  set ::clock_tree_built 1
}
if {$parasitics eq "placement"} {
  read_sdc $env(FUNC_SDC)
  source $env(KIT)/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  source $project/flow/settings.tcl
  source $project/flow/clock_nets.tcl
  source $env(PNR_HOOKS)
  read_sdc $env(FUNC_SDC)
  source $env(KIT)/setRC.tcl
  set_thread_count $env(THREADS)
  hook_clock_trunk_layers [clock_trunk_nets] $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route
  estimate_parasitics -global_routing
  # constraints again, so the port budgets see the global-route clock arrivals
  read_sdc $env(FUNC_SDC)
} else {
  read_spef $parasitics
  read_sdc $env(FUNC_SDC)
}
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1

source [file join [file dirname [info script]] classify_report.tcl]
