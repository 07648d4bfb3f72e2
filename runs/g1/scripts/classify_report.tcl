# Reports of one timed session: CLASSIFY_STAGE, CLASSIFY_OUT and CLASSIFY_TRACK name them.
set stage $env(CLASSIFY_STAGE)
set out $env(CLASSIFY_OUT)
set block [ord::get_db_block]

# FIGURES
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
set summary [open $out.summary w]
puts $summary [format "stage %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints below 0" $stage \
  [worst_slack -max] [total_negative_slack -max] $failing]
close $summary

# PATHS
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack \
  -format json -fields {fanout cap slew} > $out.failing.json
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack \
  -format json -fields {fanout cap slew} > $out.worst.json
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} > $out.worst5.rpt

# CLOCK ARRIVALS
# Each register clock pin at SS, for the launch and capture figures of the record.
set channel [open $out.clock_arrivals.tsv w]
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  puts $channel "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
close $channel
puts [exec cat $out.summary]

# WORST OF EACH CLASS
# Found by query, so that a class shows its worst path even where none of its ends is among the worst.
# Database names carry escaped brackets, which the timer's queries take as they are.
proc escaped {name} {
  return $name
}
set sram_cells {}
set sram_inputs {}
set pool_cells {}
set select_ends {}
set select_starts {}
set reversal_ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_cells [get_cells [escaped $name]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend sram_inputs [get_pins [escaped $name/[[$iterm getMTerm] getName]]]
      }
    }
    if {[regexp {^u_pool\.g_bank\[\d\]\.u_(lo|hi)\.u_macro$} $plain]} {
      lappend pool_cells [get_cells [escaped $name]]
    }
    continue
  }
  if {[regexp {^u_insertion\.(g_byte\[\d+\]\.select_q|shift_q)} $plain]} {
    lappend select_ends [get_pins [escaped $name/D]]
    lappend select_starts [get_pins [escaped $name/CLK]]
  } elseif {[regexp {^u_insertion\.g_lane\[\d\]\.u_select_gate\.u_icg$} $plain]} {
    lappend select_ends [get_pins [escaped $name/ENA]]
  } elseif {[regexp {^u_reversal\.} $plain] && [$master findMTerm D] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    lappend reversal_ends [get_pins [escaped $name/D]]
  }
}
puts "sram_cells [llength $sram_cells] sram_inputs [llength $sram_inputs] pool [llength $pool_cells] select_ends [llength $select_ends] select_starts [llength $select_starts] reversal [llength $reversal_ends]"
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in {core_clk ring_clk}} continue
  set port
}]
set queries [list \
  "a, to SRAM inputs" [list -to $sram_inputs] \
  "a, from SRAM outputs" [list -from $sram_cells] \
  "b, from input ports" [list -from $data_inputs] \
  "c, to shift select registers and lane gates" [list -to $select_ends] \
  "c, from shift select registers" [list -from $select_starts] \
  "d, from pool SRAM outputs" [list -from $pool_cells] \
  "d, to reversal registers" [list -to $reversal_ends] \
  "e, to output ports" [list -to [all_outputs]]]
set channel [open $out.class_worst.txt w]
set detail [open $out.class_worst.rpt w]
foreach {title options} $queries {
  set ends [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set below 0
  set negative 0.0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      incr below
      set negative [expr {$negative + $slack}]
    }
  }
  if {![llength $ends]} {
    puts $channel [format "%-46s no path" $title]
    continue
  }
  set first [lindex $ends 0]
  puts $channel [format "%-46s worst %+7.1f ps, %5d ends below 0, TNS %8.1f ps, %6d ends; %s -> %s" $title \
    [expr {[$first slack] * 1e12}] $below $negative [llength $ends] \
    [get_full_name [[[$first path] start_path] pin]] [get_full_name [$first pin]]]
  with_output_to_variable text {
    report_checks -path_delay max {*}$options -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
  }
  puts $detail "==== $title\n$text"
}
close $channel
close $detail
puts [exec cat $out.class_worst.txt]

# TRACKED ENDPOINTS
# The same endpoints at every stage, for the change from one estimate to the next.
set channel [open $env(CLASSIFY_TRACK)]
set tracked [split [string trim [read $channel]] \n]
close $channel
set summary [open $out.track.txt w]
set detail [open $out.track.rpt w]
foreach name $tracked {
  if {[string match {out_*} $name]} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $object -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  puts $summary [format "%+8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] $start [get_full_name $object]]
  with_output_to_variable text {
    report_checks -path_delay max -to $object -format full_clock_expanded -fields {fanout cap slew}
  }
  puts $detail "==== [get_full_name $object]\n$text"
}
close $summary
close $detail
