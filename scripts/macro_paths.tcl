set check $env(MACRO_PATHS_CHECK)
set side [dict get {setup max hold min} $check]
set corner [dict get {setup SS hold FF} $check]
set paths_wanted 100

foreach file [list $env(MACRO_PATHS_DB) $env(MACRO_PATHS_SPEF) $env(MACRO_PATHS_SIGNOFF)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
# One corner a session, so that its libraries alone time every path.
foreach lib $env(MACRO_PATHS_LIBS) {
  read_liberty $lib
}
read_db $env(MACRO_PATHS_DB)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The parasitics go in ahead of the constraints, because the port budgets are set from clock arrivals that the
# constraints compute as they are read.
read_spef $env(MACRO_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# MACRO PINS
set macros {}
set macro_cells {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  dict set macros [get_full_name $cell] 1
  lappend macro_cells $cell
  lappend macro_inputs {*}[get_pins -quiet [$inst getName]/* -filter "direction == input"]
}
if {![dict size $macros]} {
  puts "FAIL: the database holds no macros"
  exit 1
}

proc on_macro {pin} {
  expr {![get_property $pin is_port] && [dict exists $::macros [get_full_name [get_property $pin instance]]]}
}

proc touches_macro {path_end} {
  expr {[on_macro [[[$path_end path] start_path] pin]] || [on_macro [$path_end pin]]}
}

proc ends_of {path_end} {
  return "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
}

proc picoseconds {seconds} {
  format "%+.1f" [expr {$seconds * 1e12}]
}

# WORST PATHS
# One path for each endpoint, in slack order over every path group.
set worst_paths [lrange [find_timing_paths -path_delay $side -group_path_count $paths_wanted -endpoint_path_count 1 \
  -sort_by_slack] 0 [expr {$paths_wanted - 1}]]
if {[llength $worst_paths] < $paths_wanted} {
  puts "FAIL: only [llength $worst_paths] $check paths found"
  exit 1
}
set through 0
foreach path_end $worst_paths {
  incr through [touches_macro $path_end]
}
set worst [[lindex $worst_paths 0] slack]
set faults {}

# WORST THROUGH MACROS
set macro_worst ""
foreach option {-from -to} {
  foreach path_end [find_timing_paths -path_delay $side $option $macro_cells -group_path_count 1 -sort_by_slack] {
    if {$macro_worst eq "" || [$path_end slack] < $macro_worst} {
      set macro_worst [$path_end slack]
      set macro_ends [ends_of $path_end]
    }
  }
}

# WORST ELSEWHERE
# Paths from every other startpoint, in slack order, down to the first that ends off the macros. The group count
# covers every macro input, so that such a path cannot be cut off behind them.
set starts [concat [all_inputs] [lmap pin [all_registers -clock_pins] {
  if {[on_macro $pin]} continue
  set pin
}]]
set other_worst ""
foreach path_end [find_timing_paths -path_delay $side -from $starts -endpoint_path_count 1 \
  -group_path_count [expr {[llength $macro_inputs] + $paths_wanted}] -sort_by_slack] {
  if {![on_macro [$path_end pin]]} {
    set other_worst [$path_end slack]
    set other_ends [ends_of $path_end]
    break
  }
}

# WORST BY CAPTURE CLOCK
set clock_worst {}
foreach clock [all_clocks] {
  set path_end [lindex [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    lappend faults "no $check path captured by [get_name $clock]"
    continue
  }
  dict set clock_worst [get_name $clock] [list [$path_end slack] [ends_of $path_end]]
}

# SIGN-OFF
# The worst slack among the paths in the sign-off run's own report of this mode and corner.
set channel [open $env(MACRO_PATHS_SIGNOFF)]
set signoff_worst ""
foreach {line value} [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]] {
  if {$signoff_worst eq "" || $value < $signoff_worst} {
    set signoff_worst $value
  }
}
close $channel

if {$macro_worst eq "" || $other_worst eq ""} {
  lappend faults "no $check path found through the macros or elsewhere"
} elseif {abs(min($macro_worst, $other_worst) - $worst) > 1e-14} {
  lappend faults "the worst path ([picoseconds $worst] ps) is neither the worst through macros nor elsewhere"
}
if {$signoff_worst eq ""} {
  lappend faults "no slack found in $env(MACRO_PATHS_SIGNOFF)"
}

# REPORT
set report [open $env(MACRO_PATHS_OUT) w]
puts $report "$check at $corner, functional mode, [file tail $env(MACRO_PATHS_SPEF)] on [file tail $env(MACRO_PATHS_DB)]"
puts $report [format "  %d worst paths: %d start or end at an SRAM pin, %d do not" $paths_wanted $through \
  [expr {$paths_wanted - $through}]]
if {![llength $faults]} {
  set signoff_ps [expr {$signoff_worst * 1000.0}]
  set worst_ps [expr {$worst * 1e12}]
  puts $report [format "  worst through SRAMs: %s ps (estimate, typical SRAM model), %s" [picoseconds $macro_worst] \
    $macro_ends]
  puts $report [format "  worst elsewhere: %s ps, %s" [picoseconds $other_worst] $other_ends]
  dict for {clock found} $clock_worst {
    puts $report [format "  worst captured by %s: %s ps, %s" $clock [picoseconds [lindex $found 0]] [lindex $found 1]]
  }
  puts $report [format "  worst slack %+.1f ps against %+.1f ps in sign-off, %+.1f ps apart" $worst_ps $signoff_ps \
    [expr {$worst_ps - $signoff_ps}]]
}
close $report

if {[llength $faults]} {
  foreach text $faults {
    puts "FAIL: $text"
  }
  exit 1
}
puts "PASS: $check at $corner reported in $env(MACRO_PATHS_OUT)"
