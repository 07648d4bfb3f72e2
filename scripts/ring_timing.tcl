source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow clock_nets.tcl]

set corner $env(RING_TIMING_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL: RING_TIMING_CORNER must be SS or FF, not $corner"
  exit 1
}
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set view $env(RING_TIMING_VIEW)
if {$view ni {paths arrivals}} {
  puts "FAIL: RING_TIMING_VIEW must be paths or arrivals, not $view"
  exit 1
}
set references_file $env(RING_TIMING_REFERENCES)

set spef $env(RING_TIMING_SPEF)
foreach file [list $env(RING_TIMING_DB) $spef {*}$env(RING_TIMING_LIBS)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
# One corner a session, so that its libraries alone time every path.
foreach lib $env(RING_TIMING_LIBS) {
  read_liberty $lib
}
read_db $env(RING_TIMING_DB)
set block [ord::get_db_block]

# TOOL HOOKS
if {[info exists env(PNR_HOOKS)] && $env(PNR_HOOKS) ne ""} {
  source $env(PNR_HOOKS)
}
if {[llength [info commands ::hook_signoff_timing]]} {
  hook_signoff_timing
}

# REFERENCE PINS
# The ring port budgets count from a register near the mean ring_clk arrival. On sign-off's parasitics the pin
# is the one that sign-off's session of the same corner chose, read from the constraints that it wrote, since
# sign-off's SDC library (sourced by the SDC) can pick another register in this timer. On an extraction of our
# own the library's choice stands.
set signoff_references {}
if {$references_file ne ""} {
  if {![file exists $references_file]} {
    puts "FAIL: $references_file is missing"
    exit 1
  }
  set channel [open $references_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].* -reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} \
          $line -> clock pin]} {
      dict set signoff_references $clock [string trim $pin "{}"] 1
    }
  }
  close $channel
  dict for {clock pins} $signoff_references {
    set pin [lindex [dict keys $pins] 0]
    if {[dict size $pins] != 1 || [llength [get_pins -quiet $pin]] != 1} {
      puts "FAIL: sign-off's reference pins of $clock are not one pin of this layout: [dict keys $pins]"
      exit 1
    }
    dict set signoff_references $clock $pin
  }
  if {![dict exists $signoff_references ring_clk]} {
    puts "FAIL: $references_file gives no reference pin for ring_clk"
    exit 1
  }
}

# Sign-off's SDC library defines at_mean_arrival when the SDC sources it. Once it exists, it is wrapped so that it still
# makes its own choice, which the report lists, and hands the SDC sign-off's pin where there is one.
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
    if {![dict size $::signoff_references]} {
      return $own
    }
    if {![dict exists $::signoff_references $clock]} {
      error "sign-off's constraints name no reference pin for $clock"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::signoff_references $clock]]]
  }
}

# CONSTRAINTS
read_spef $spef
set ::clock_tree_built 1
trace add execution source leave take_signoff_references
read_sdc $env(FUNC_SDC)
trace remove execution source leave take_signoff_references
if {![dict exists $library_references ring_clk]} {
  puts "FAIL: $env(FUNC_SDC) asked for no ring_clk reference pin"
  exit 1
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report_lines {}
proc note {text} {
  lappend ::report_lines $text
}
set faults {}

proc picoseconds {seconds} {
  format "%+.1f" [expr {$seconds * 1e12}]
}

proc ends_of {path_end} {
  return "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
}

note "ring_clk at $corner, functional mode, $spef on $env(RING_TIMING_DB), core period $env(CORE_PERIOD) ps"
set library_pin [dict get $library_references ring_clk]
if {[dict exists $signoff_references ring_clk]} {
  note "  ring port budgets from sign-off's reference pin [dict get $signoff_references ring_clk]"
  if {$library_pin ne [dict get $signoff_references ring_clk]} {
    note "  (the SDC library in this session would take $library_pin)"
  }
} else {
  note "  ring port budgets from the SDC library's reference pin $library_pin"
}
note ""

if {$view eq "paths"} {
  # RING PORTS
  set ring_inputs {}
  foreach port [all_inputs] {
    if {[string match ring_in* [get_name $port]] || [get_name $port] in {ring_rst_n scan_in[15]}} {
      lappend ring_inputs $port
    }
  }
  set ring_outputs 0
  foreach port [all_outputs] {
    if {[string match ring_out* [get_name $port]] || [get_name $port] eq "scan_out\[15\]"} {
      incr ring_outputs
    }
  }
  if {![llength $ring_inputs] || !$ring_outputs} {
    puts "FAIL: [llength $ring_inputs] ring input and $ring_outputs ring output ports found"
    exit 1
  }

  # RING_CLK ENDPOINTS
  # Every path that ring_clk captures, one for each endpoint and kind of start. Paths from registers of either
  # clock end at ring registers or at ring output ports. Paths from the ring input ports are a group of their own.
  set groups {registers {} inputs {} outputs {}}
  set worst_by_end {}
  foreach {kind starts} [list registers [all_registers -clock_pins] inputs $ring_inputs] {
    foreach path_end [find_timing_paths -path_delay $side -from $starts -to [get_clocks ring_clk] \
                        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set end_pin [$path_end pin]
      set group $kind
      if {$kind eq "registers" && [get_property $end_pin is_port]} {
        set group outputs
      }
      dict lappend groups $group $path_end
      set name [get_full_name $end_pin]
      if {![dict exists $worst_by_end $name] || [$path_end slack] < [[dict get $worst_by_end $name] slack]} {
        dict set worst_by_end $name $path_end
      }
    }
  }

  # WORST SLACK BY GROUP
  note "worst $check slack by endpoint group:"
  foreach {group label} {registers "ring registers" inputs "ring ports in" outputs "ring ports out"} {
    set path_ends [dict get $groups $group]
    if {![llength $path_ends]} {
      note [format "  %-15s no path" "$label:"]
      lappend faults "no $check path in the group $label"
      continue
    }
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    note [format "  %-15s %s ps over %d endpoints, %s" "$label:" [picoseconds [$worst slack]] [llength $path_ends] \
      [ends_of $worst]]
    if {[$worst slack] < 0} {
      lappend faults [format "%s %s slack %s ps, %s" $label $check [picoseconds [$worst slack]] [ends_of $worst]]
    }
  }
  note ""

  # WORST ENDPOINTS
  set ranked [lsort -real -index 0 [lmap {name path_end} $worst_by_end {list [$path_end slack] $path_end}]]
  note "ten worst $check endpoints:"
  foreach item [lrange $ranked 0 9] {
    set path_end [lindex $item 1]
    note [format "  %s ps  %s" [picoseconds [$path_end slack]] [ends_of $path_end]]
  }
  note ""
}

# LEAF ARRIVALS
# The arrival of ring_clk at every ring register, late at SS and early at FF, by the net at its clock pin. A leaf
# is ungated where buffers and inverters alone lead to it from the ring_clk port. The flow routes a leaf that
# also feeds a further level of the tree on the clock layers, as a trunk (flow/clock_nets.tcl).
set trunks {}
foreach net [clock_trunk_nets] {
  dict set trunks [$net getName] 1
}
set arrival_property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
set leaves {}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
  set value [get_property $pin $arrival_property]
  if {$value eq "" || abs($value) > 1e6} {
    lappend faults "[get_full_name $pin] has no ring_clk arrival"
    continue
  }
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $value
}
set all_values [concat {*}[dict values $leaves]]
if {![llength $all_values]} {
  lappend faults "no ring_clk register has an arrival"
} else {
  note [format "ring_clk leaf arrivals at %s (%s): %d registers on %d leaf nets, %.1f to %.1f ps, mean %.1f ps" \
    $corner [expr {$corner eq "SS" ? "late" : "early"}] [llength $all_values] [dict size $leaves] \
    [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values] \
    [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]]
  foreach name [lsort -dictionary [dict keys $leaves]] {
    set values [dict get $leaves $name]
    set net [$block findNet $name]
    set kind [expr {[ungated_from $net ring_clk] ? "ungated" : "gated"}]
    if {[dict exists $trunks $name]} {
      append kind ", trunk"
    }
    set driver "-"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    note [format "  %-26s %-15s %4d registers  %.1f to %.1f ps  from %s" $name $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $driver]
  }
}

# RING DOMAIN
# ring_clk clocks the registers of the ring node and of its reset controller, and may clock spare flops. Every
# other register is on core_clk. A ring register hung on a core_clk leaf, or on no clock, drops out of the
# arrivals above unseen, so the registers are also counted by instance.
set ring_units {u_ring u_ring_reset}
set clocked {}
foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
  dict set clocked [get_full_name $cell] 1
}
set unit_registers 0
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[lindex [split $name .] 0] in $ring_units} {
    incr unit_registers
    if {![dict exists $clocked $name]} {
      lappend faults "$name of the ring domain is not on a ring_clk leaf"
    }
  } elseif {[dict exists $clocked $name]} {
    if {[string match $spare_pattern $name]} {
      incr spare_flops
    } else {
      lappend faults "$name is on a ring_clk leaf outside the ring domain"
    }
  }
}
note [format "ring_clk registers: %d of %s, %d spare flops, %d in all" $unit_registers [join $ring_units " and "] \
  $spare_flops [dict size $clocked]]

# REPORT
set report [open $env(RING_TIMING_OUT) w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]

if {[llength $faults]} {
  foreach text $faults {
    puts "FAIL: $text"
  }
  exit 1
}
puts "PASS: ring_clk [expr {$view eq "paths" ? "$check and leaf arrivals" : "leaf arrivals"}] at $corner in $env(RING_TIMING_OUT)"
