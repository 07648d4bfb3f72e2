set corner $env(SRAM_MARGIN_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL: SRAM_MARGIN_CORNER must be SS or FF, not $corner"
  exit 1
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set signoff_tolerance 0.5

foreach file [list $env(SRAM_MARGIN_DB) $env(SRAM_MARGIN_SPEF) $env(SRAM_MARGIN_SIGNOFF) {*}$env(SRAM_MARGIN_LIBS)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# SCALES
set kit_scales {}
foreach threshold {SRAM LVT} {
  set name SRAM_SCALE_${corner}_$threshold
  if {![info exists env($name)] || ![string is double -strict $env($name)]} {
    puts "FAIL: $name is not set to a number"
    exit 1
  }
  set scale $env($name)
  if {($corner eq "SS" && $scale < 1.0) || ($corner eq "FF" && ($scale >= 1.0 || $scale <= 0.0))} {
    puts "FAIL: $name is $scale, out of range for $corner"
    exit 1
  }
  dict set kit_scales $threshold $scale
}

# LIBRARIES AND LAYOUT
foreach lib $env(SRAM_MARGIN_LIBS) {
  read_liberty $lib
}
read_db $env(SRAM_MARGIN_DB)

# TOOL HOOKS
# Sign-off times each input of a gate on its own. A timer that treats inputs on one signal as switching together
# turns that off in its signoff_timing hook, or its slacks drift from sign-off's by about a picosecond.
if {[info exists env(PNR_HOOKS)] && $env(PNR_HOOKS) ne ""} {
  source $env(PNR_HOOKS)
}
if {[llength [info commands ::hook_signoff_timing]]} {
  hook_signoff_timing
}

# SIGN-OFF REFERENCE PINS
# Port budgets count from the clock arrival at a register near the mean, which sign-off's SDC library (sourced by
# the SDC) picks from its own reading of the arrivals. In this timer it can pick another register than in sign-off's
# session, and at 1.2 GHz in release 1.3 it did (303.3 against 304.4 ps of late arrival), so every input path
# read 1.2 ps above sign-off. The budgets therefore count from the pin that sign-off's session of this mode and
# corner chose, as the constraints that it wrote beside its report give it.
set signoff_sdc [file join [file dirname $env(SRAM_MARGIN_SIGNOFF)] effective.sdc]
if {![file exists $signoff_sdc]} {
  puts "FAIL: $signoff_sdc is missing, so sign-off's reference pins are unknown"
  exit 1
}
set signoff_references {}
set channel [open $signoff_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].* -reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} \
        $line -> clock pin]} {
    dict set signoff_references $clock [string trim $pin "{}"] 1
  }
}
close $channel
if {![dict size $signoff_references]} {
  puts "FAIL: $signoff_sdc has no port budget with a reference pin"
  exit 1
}
dict for {clock pins} $signoff_references {
  if {[dict size $pins] != 1} {
    puts "FAIL: sign-off counts the budgets of $clock from [dict size $pins] reference pins: [dict keys $pins]"
    exit 1
  }
  set pin [lindex [dict keys $pins] 0]
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "FAIL: sign-off's reference pin $pin of $clock is not in [file tail $env(SRAM_MARGIN_DB)]"
    exit 1
  }
  dict set signoff_references $clock $pin
}

# Sign-off's SDC library defines at_mean_arrival when the SDC sources it. Once it exists, it is wrapped so that it still
# makes its own choice, which the report lists, and hands the SDC sign-off's pin.
set library_references {}
proc take_signoff_references {args} {
  if {[info procs ::at_mean_arrival] eq "" || [info procs ::library_at_mean_arrival] ne ""} {
    return
  }
  rename ::at_mean_arrival ::library_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set own [::library_at_mean_arrival $clock]
    set index [lsearch -exact $own -reference_pin]
    dict set ::library_references $clock [expr {$index < 0 ? "none" : [get_full_name [lindex $own $index+1]]}]
    if {![dict exists $::signoff_references $clock]} {
      error "sign-off's constraints name no reference pin for $clock"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::signoff_references $clock]]]
  }
}

# PARASITICS AND CONSTRAINTS
read_spef $env(SRAM_MARGIN_SPEF)
set ::clock_tree_built 1
trace add execution source leave take_signoff_references
read_sdc $env(FUNC_SDC)
trace remove execution source leave take_signoff_references
if {[info procs ::library_at_mean_arrival] eq ""} {
  puts "FAIL: $env(FUNC_SDC) sourced no at_mean_arrival, so its port budgets do not count from a reference pin"
  exit 1
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SRAM CELLS
set sram_names {fakeram7_2048x39 fakeram7_64x256 fakeram_256x128}
set sram_lib_cells [get_lib_cells [lmap name $sram_names {string cat */ $name}]]
if {[llength $sram_lib_cells] != [llength $sram_names]} {
  puts "FAIL: [llength $sram_lib_cells] of the SRAM cells $sram_names are in the libraries"
  exit 1
}
set sram_cells {}
foreach name $sram_names {
  lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $name" *]
}
if {![llength $sram_cells]} {
  puts "FAIL: the design holds no SRAM instance"
  exit 1
}

proc picoseconds {seconds} {
  format "%+.1f" [expr {$seconds * 1e12}]
}

# A register's clock pin, with the output that the path leaves by.
proc ends_of {path_end} {
  set first [[[$path_end path] start_path] pin]
  set text [get_full_name $first]
  if {![get_property $first is_port]} {
    set clock_pin [get_pins -quiet -of_objects [get_property $first instance] -filter is_register_clock]
    if {[llength $clock_pin] == 1} {
      set text "[get_full_name $clock_pin] via [get_name [get_property $first liberty_port]]"
    }
  }
  return "$text to [get_full_name [$path_end pin]]"
}

# Worst path end of a search over every path group, or an empty string where none is found.
proc worst_end {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $::side {*}$args -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Worst out of SRAMs, into SRAMs and in the whole design, each as slack in seconds and its pins.
proc measure {} {
  set found {}
  foreach {direction option} [list out -from into -to whole {}] {
    if {$option eq ""} {
      set path_end [worst_end]
    } else {
      set path_end [worst_end $option $::sram_cells]
    }
    if {$path_end eq ""} {
      puts "FAIL: no $::check path found $direction"
      exit 1
    }
    dict set found $direction [list [$path_end slack] [ends_of $path_end] $path_end]
  }
  return $found
}

# Check value of one path, from the timer and from the report's own line.
proc check_value {start end} {
  set path_end [lindex [find_timing_paths -path_delay $::side -from $start -to $end] 0]
  sta::redirect_string_begin
  report_checks -path_delay $::side -from $start -to $end -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {$path_end eq "" || ![regexp -line "^.*library $::check time.*$" $text line]} {
    puts "FAIL: no library $::check time found on the path from $start to $end"
    exit 1
  }
  return [list [$path_end margin] [string trim $line]]
}

# SRAM SCALE
# SS: the clock-to-output delay takes the scale with the 5% on-chip variation on top, and setup checks the scale.
# FF: only the clock-to-output delay is scaled. Checks stay at their typical values, since the hold time of the
# fast corner cannot be told from a typical view and is never taken below it.
proc apply_scale {scale {checks 1}} {
  set_timing_derate -early [expr {0.95 * $scale}] -cell_delay $::sram_lib_cells
  set_timing_derate -late [expr {1.05 * $scale}] -cell_delay $::sram_lib_cells
  set_timing_derate -early 1.0 -cell_check $::sram_lib_cells
  if {$::corner eq "SS" && $checks} {
    set_timing_derate -late $scale -cell_check $::sram_lib_cells
  } else {
    set_timing_derate -late 1.0 -cell_check $::sram_lib_cells
  }
}

proc describe {scale} {
  set late [format %.3f [expr {1.05 * $scale}]]
  set early [format %.3f [expr {0.95 * $scale}]]
  if {$::corner eq "SS"} {
    return "SRAM cell delay late $late, early $early, setup checks [format %.3f $scale]"
  }
  return "SRAM cell delay late $late, early $early, checks 1.000"
}

set report_lines {}
proc note {text} {
  lappend ::report_lines $text
}

proc note_measure {title found} {
  note $title
  foreach {direction label} {out "out of SRAMs" into "into SRAMs" whole "whole design"} {
    lassign [dict get $found $direction] slack ends
    note [format "  %-13s %s ps, %s" "$label:" [picoseconds $slack] $ends]
  }
}

# PRESENT CONSTRAINTS
note "SRAM corner margin, $check at $corner, functional mode, [file tail $env(SRAM_MARGIN_SPEF)] on\
[file tail $env(SRAM_MARGIN_DB)], core period $env(CORE_PERIOD) ps"
note "  [llength $sram_cells] SRAMs of [join $sram_names {, }], typical view only (estimate)"
note "  port budgets from sign-off's reference pins ([file tail [file dirname $signoff_sdc]]/[file tail $signoff_sdc]):"
dict for {clock pin} $signoff_references {
  set own [expr {[dict exists $library_references $clock] ? [dict get $library_references $clock] : "not asked"}]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  note [format "    %s: %s, arrival %.1f ps late, %.1f ps early" $clock $pin $late $early]
  if {$own ne $pin} {
    note "    $clock: the SDC library in this session would take $own"
  }
}
note ""
set present [measure]
note_measure "present constraints (the SDC's own SRAM derates)" $present
set into_present [lindex [dict get $present into] 2]
set into_start [get_full_name [[[$into_present path] start_path] pin]]
set into_end [get_full_name [$into_present pin]]

# SIGN-OFF
# The worst slack among the paths of the sign-off run's own report of this mode and corner.
set channel [open $env(SRAM_MARGIN_SIGNOFF)]
set signoff_worst ""
foreach {line value} [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]] {
  if {$signoff_worst eq "" || $value < $signoff_worst} {
    set signoff_worst $value
  }
}
close $channel
set faults {}
if {$signoff_worst eq ""} {
  lappend faults "no slack found in $env(SRAM_MARGIN_SIGNOFF)"
} else {
  set worst_ps [expr {[lindex [dict get $present whole] 0] * 1e12}]
  set signoff_ps [expr {$signoff_worst * 1000.0}]
  set apart [expr {$worst_ps - $signoff_ps}]
  note [format "  sign-off: %+.1f ps, %+.1f ps apart" $signoff_ps $apart]
  if {abs($apart) > $signoff_tolerance} {
    lappend faults [format "worst %s slack %+.1f ps differs from sign-off's %+.1f ps by more than %.1f ps" $check \
      $worst_ps $signoff_ps $signoff_tolerance]
  }
}
note ""

# KIT SCALES AND CHECK DERATE
# The check derate is verified on the worst path into the SRAMs of the present constraints. At SS the cell delay
# derate alone must leave its setup time alone and the check derate must scale it. At FF the hold time must stay.
set measured {}
# The typical check is read with every check derate at 1, since the constraints may carry a scale of their own.
set check_lines [list "  present constraints: [lindex [check_value $into_start $into_end] 1]"]
set_timing_derate -early 1.0 -cell_check $sram_lib_cells
set_timing_derate -late 1.0 -cell_check $sram_lib_cells
lassign [check_value $into_start $into_end] typical_check typical_line
lappend check_lines "  library view, no check derate: $typical_line"
dict for {threshold scale} $kit_scales {
  if {$corner eq "SS"} {
    apply_scale $scale 0
    lassign [check_value $into_start $into_end] value line
    lappend check_lines "  cell delay derate alone at $threshold scale $scale: $line"
    if {abs($value - $typical_check) > 1e-14} {
      lappend faults "the cell delay derate changes the setup time of $into_end"
    }
  }
  apply_scale $scale
  lassign [check_value $into_start $into_end] value line
  lappend check_lines "  $threshold scale $scale: $line"
  set expected [expr {$corner eq "SS" ? $typical_check * $scale : $typical_check}]
  if {abs($value - $expected) > 1e-14} {
    lappend faults [format "the %s time of %s is %.2f ps at %s scale %s, not %.2f ps" $check $into_end \
      [expr {$value * 1e12}] $threshold $scale [expr {$expected * 1e12}]]
  }
  set found [measure]
  dict set measured $threshold $found
  note_measure "kit $threshold scale $scale ([describe $scale])" $found
  note ""
}
note "library $check time of $into_end, from $into_start:"
foreach line $check_lines {
  note $line
}
note ""

# ABSORBED SCALE
# Bisection to 0.005 over a scale range. The slack must move one way with the scale, or the search is void.
proc worst_sram {scale} {
  apply_scale $scale
  set found [measure]
  if {$::corner eq "SS"} {
    return [expr {min([lindex [dict get $found out] 0], [lindex [dict get $found into] 0])}]
  }
  return [lindex [dict get $found out] 0]
}

if {$corner eq "SS"} {
  set low 1.0
  set high 3.0
} else {
  set low 0.1
  set high 1.0
}
set low_slack [worst_sram $low]
set high_slack [worst_sram $high]
set bound ""
if {$corner eq "SS" && $low_slack < 0} {
  set bound "below $low"
} elseif {$corner eq "SS" && $high_slack >= 0} {
  set bound "above $high"
} elseif {$corner eq "FF" && $low_slack >= 0} {
  set bound "below $low"
} elseif {$corner eq "FF" && $high_slack < 0} {
  set bound "above $high"
}
if {$bound eq ""} {
  while {$high - $low > 0.005} {
    set middle [expr {($low + $high) / 2.0}]
    set slack [worst_sram $middle]
    if {$slack < min($low_slack, $high_slack) - 1e-14 || $slack > max($low_slack, $high_slack) + 1e-14} {
      lappend faults "the worst SRAM $check slack does not move one way with the scale near $middle"
      break
    }
    if {($corner eq "SS") == ($slack >= 0)} {
      set low $middle
      set low_slack $slack
    } else {
      set high $middle
      set high_slack $slack
    }
  }
  set passing [expr {$corner eq "SS" ? $low : $high}]
  set failing [expr {$corner eq "SS" ? $high : $low}]
  set bound [format "%.3f (%.3f fails)" $passing $failing]
  apply_scale $passing
  set at_bound [measure]
}

if {$corner eq "SS"} {
  note "largest SS scale with every SRAM setup slack >= 0: $bound"
} else {
  note "smallest FF scale with every hold slack out of SRAMs >= 0: $bound"
}
if {[info exists at_bound]} {
  note_measure "  at that scale ([describe $passing])" $at_bound
}
if {$corner eq "FF"} {
  set into_values [lsort -unique [lmap found [list $present {*}[dict values $measured]] {
    picoseconds [lindex [dict get $found into] 0]
  }]]
  if {[llength $into_values] == 1} {
    note "  hold into SRAMs does not depend on the scale, since only the clock-to-output delay is scaled:\
$into_values ps at every scale"
  } else {
    note "  hold into SRAMs changes with the scale ([join $into_values {, }] ps), so its worst path starts at an SRAM"
  }
}

# REPORT
set report [open $env(SRAM_MARGIN_OUT) w]
puts $report [join $report_lines \n]
close $report

if {[llength $faults]} {
  foreach text $faults {
    puts "FAIL: $text"
  }
  exit 1
}
puts "PASS: SRAM margin at $corner reported in $env(SRAM_MARGIN_OUT)"
