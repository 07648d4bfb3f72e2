source [file join [file dirname [info script]] setup.tcl]

# UTILIZATION
# Cells and macros over the core, counting each flop at the size of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is fixed at release 1.0's die, within the die-area goal, and pin order, stripes and straps are
# placed against it. The utilization that synthesis gives is only reported.
set m $core_margin
lassign $die_size die_width die_height
if {abs($die_width - $aspect * $die_height) > 1e-6} {
  error "die $die_width x $die_height is not $aspect times as wide as tall"
}
set core [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $env(KIT)/openRoad/make_tracks.tcl

set summary [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)\ncells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width - 2 * $m}] [expr {$die_height - 2 * $m}] $core_area $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary

# MACROS, RULES, TAPS, GRID, PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] rules.tcl]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# RESULTS
set report [open $env(STAGE_REPORTS)/floorplan.rpt w]
puts $report $summary
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-36s %-17s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $report
write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
