# STAGE CHECKS
# A stage fails on an unconstrained endpoint or port, an illegal macro or an unconnected supply.
set faults {}

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
}
if {[string trim $setup_text] ne ""} {
  lappend faults "constraints leave gaps:\n$setup_text"
}

set core_box [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply net $net is not connected throughout: $message"
  }
}

# SUMMARY
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set summary [format "instances %d: %d cells, %d taps, %d macros\ncell area %.0f um2, macro area %.0f um2, core %.0f um2\nutilization %.1f%% (cells and macros over the core)" \
  [llength [$block getInsts]] $cells $taps [llength $macros] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING BY UNIT
# Endpoints are grouped by the top-level instance that holds them (u_pool, u_fifo and so on), and each unit
# lists its worst paths with their start and end points.
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  set name [get_full_name [get_property $pin instance]]
  if {[regexp {^(u_[^./]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set worst {}
set negative {}
set failing {}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [[[$path_end path] start_path] pin]
  set end [$path_end pin]
  set unit [unit_of $end]
  if {![dict exists $worst $unit]} {
    dict set worst $unit $slack
    dict set negative $unit 0.0
    dict set failing $unit 0
  }
  if {$slack < 0} {
    dict set negative $unit [expr {[dict get $negative $unit] + $slack}]
    dict incr failing $unit
  }
  set pair [list $start $end]
  if {![dict exists $ends $unit] ||
      ([llength [dict get $ends $unit]] < $timing_paths_per_unit && $pair ni [dict get $ends $unit])} {
    dict lappend ends $unit $pair
  }
}

set report [open $env(STAGE_REPORTS)/place_timing.rpt w]
puts $report $summary
puts $report [format "\nsetup at the slow corner: WNS %.1f ps, TNS %.1f ps\n" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "%-24s %10s %12s %9s" unit "WNS (ps)" "TNS (ps)" failing]
foreach unit [lsort [dict keys $worst]] {
  puts $report [format "%-24s %10.1f %12.1f %9d" $unit [dict get $worst $unit] [dict get $negative $unit] [dict get $failing $unit]]
}
close $report
foreach unit [lsort [dict keys $ends]] {
  foreach pair [dict get $ends $unit] {
    lassign $pair start end
    with_output_to_variable text {
      report_checks -path_delay max -format full -fields {fanout cap slew} -through $start -to $end
    }
    set report [open $env(STAGE_REPORTS)/place_timing.rpt a]
    puts $report "\n==== $unit: [get_full_name $start] -> [get_full_name $end]\n$text"
    close $report
  }
}
puts $summary
report_wns
report_tns

if {[llength $faults]} {
  error "stage checks failed:\n[join $faults \n]"
}
