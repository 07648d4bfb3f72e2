set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $env(STAGE_REPORTS)/final_antennas.rpt]
set markers "not checked"
set marker_report $env(STAGE_REPORTS)/final_drc.rpt
file delete $marker_report
run_hook route_markers $marker_report
if {[file exists $marker_report]} {
  set channel [open $marker_report]
  set text [string trim [read $channel]]
  close $channel
  set markers [expr {$text eq "" ? 0 : "some, listed in $marker_report"}]
}

# TIMING
read_extracted_parasitics [string map {.odb.tmp .spef} $env(STAGE_DB)]
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slow_setup [worst_slack -corner slow -max]
set fast_hold [worst_slack -corner fast -min]
set slow_hold [worst_slack -corner slow -min]

# SUMMARY
set cells 0
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set wire 0
foreach net [$block getNets] {
  set wire_object [$net getWire]
  if {$wire_object ne "NULL"} {
    incr wire [$wire_object getLength]
  }
}
set summary [open $env(STAGE_REPORTS)/final.rpt w]
puts $summary [format "cells %d (no fillers, decaps or taps), cell area %.0f um2, signal wire %.0f um" $cells $cell_area \
  [ord::dbu_to_microns $wire]]
puts $summary [format "setup WNS at SS %.1f ps, TNS %.1f ps" [expr {$slow_setup}] [total_negative_slack -max]]
puts $summary [format "hold WNS at FF %.1f ps, at SS %.1f ps" [expr {$fast_hold}] [expr {$slow_hold}]]
puts $summary "antenna violations $antennas, router markers $markers"
close $summary

write_db $env(STAGE_DB)
write_def $env(STAGE_DEF)
