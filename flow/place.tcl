source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

# GLOBAL PLACEMENT
# The timing-driven passes time and weight the nets but keep none of their trial buffers, which they place at
# high overflow, while cells are still far apart. The repairs behind placement buffer what the placed cells need.
global_placement -timing_driven -keep_resize_below_overflow $place_keep_repair -density $place_density \
  -random_seed $place_seed

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -keep_resize_below_overflow $place_keep_repair -density $place_density \
  -random_seed $place_seed

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
estimate_parasitics -placement
# Case analysis holds scan_en, and the repair leaves such a net with all its loads, so the case is lifted while
# scan_en gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report.tcl]

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
