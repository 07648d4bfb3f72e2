source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

# Rectangles {x0 y0 x1 y1} that cover the area and none of the holes, found column by column between the x edges
# of the holes, with equal neighbouring columns joined.
proc uncovered {area holes} {
  lassign $area x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 > $x0 && $hx0 < $x1} {
      lappend edges $hx0
    }
    if {$hx1 > $x0 && $hx1 < $x1} {
      lappend edges $hx1
    }
  }
  set edges [lsort -integer -unique $edges]
  set open {}
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right && $hy1 > $y0 && $hy0 < $y1} {
        lappend spans [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set gaps {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend gaps [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend gaps [list $bottom $y1]
    }
    set still_open {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still_open $gap [dict get $open $gap]
      } else {
        dict set still_open $gap $left
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still_open $gap]} {
        lappend rects [list $start {*}[lindex $gap 0] $left [lindex $gap 1]]
      }
    }
    set open $still_open
  }
  dict for {gap start} $open {
    lappend rects [list $start [lindex $gap 0] $x1 [lindex $gap 1]]
  }
  return $rects
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc read_corner_libraries {libs} {
  set_thread_count $::env(THREADS)
  foreach lib $libs {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc lef_rect {rect} {
  format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {ord::dbu_to_microns $value}]
}

proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$env(HANDOFF_VIEW) eq "layout"} {
  read_db $env(DATABASE)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [box_rect [$block getDieArea]]

  # NETLIST
  # Fillers, decaps and taps have no signal pin and stay out of the netlist.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $env(HANDOFF_NETLIST)

  # OPEN AREAS
  # Every layer of the block's own is closed except for the reserved stripes, the supply straps, and each signal
  # pin with its layer's spacing around it.
  source [file join [file dirname [info script]] pin_order.tcl]
  set pin_order [read_pin_order $env(INTERFACE_DOC)]
  set blocked_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      lappend blocked_layers $layer
      dict set openings [$layer getName] {}
    }
  }

  foreach {name rule} $stripe_rules {
    set layer [$tech findLayer $name]
    set stripe_width [expr {[dict get $rule tracks] * [$layer getPitch]}]
    set stripe_period [expr {[dict get $rule every] * [$layer getPitch]}]
    lassign $die x0 y0 x1 y1
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set low 0} {$low < $x1} {incr low $stripe_period} {
        dict lappend openings $name [list $low $y0 [expr {min($low + $stripe_width, $x1)}] $y1]
      }
    } else {
      for {set low 0} {$low < $y1} {incr low $stripe_period} {
        dict lappend openings $name [list $x0 $low $x1 [expr {min($low + $stripe_width, $y1)}]]
      }
    }
  }

  set supply_pins {}
  set signal_pins {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
      lappend supply_pins $bterm
    } else {
      lappend signal_pins [$bterm getName]
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          dict lappend openings [$layer getName] [box_rect $box]
          continue
        }
        set spacing [$layer getSpacing]
        lassign [box_rect $box] bx0 by0 bx1 by1
        lassign $die x0 y0 x1 y1
        dict lappend openings [$layer getName] [list [expr {max($x0, $bx0 - $spacing)}] [expr {max($y0, $by0 - $spacing)}] \
          [expr {min($x1, $bx1 + $spacing)}] [expr {min($y1, $by1 + $spacing)}]]
      }
    }
  }

  set ordered [concat {*}[lmap edge {west east north} {dict get $pin_order $edge}]]
  foreach name $signal_pins {
    if {$name ni $ordered} {
      error "port $name is missing from the pin order table"
    }
  }

  # ABSTRACT
  # Pins follow the pin order table, west, east and then north. The abstract has no symmetry, because the stripes
  # count from the die origin and would move under a flip.
  set lef [open $env(HANDOFF_LEF) w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO $env(TOP)"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN $env(TOP) 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;" [ord::dbu_to_microns [lindex $die 2]] [ord::dbu_to_microns [lindex $die 3]]]
  foreach bterm [concat [lmap name $ordered {$block findBTerm $name}] $supply_pins] {
    set name [$bterm getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    puts $lef "    PORT"
    set previous ""
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $previous} {
          set previous [$box getTechLayer]
          puts $lef "      LAYER [$previous getName] ;"
        }
        puts $lef "        [lef_rect [box_rect $box]]"
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
  }
  puts $lef "  OBS"
  set obstruction_count 0
  foreach layer $blocked_layers {
    puts $lef "    LAYER [$layer getName] ;"
    foreach rect [uncovered $die [dict get $openings [$layer getName]]] {
      puts $lef "      [lef_rect $rect]"
      incr obstruction_count
    }
  }
  puts $lef "  END"
  puts $lef "END $env(TOP)\n\nEND LIBRARY"
  close $lef
  puts "abstract: [llength $ordered] signal pins, [llength $supply_pins] supply pins, $obstruction_count obstructions"
} elseif {$env(HANDOFF_VIEW) eq "constraints"} {
  # CONSTRAINTS OF ONE MODE
  # The mode's port budgets count from the clock arrival at a reference pin, a register near the mean. The timer
  # launches an input at the pin's late arrival for -max and its early arrival for -min, and captures an output
  # at the early arrival for -max and the late one for -min. The written file puts each budget on the ideal clock
  # instead: inputs add the arrival that launches them, outputs subtract the one that captures them. -max budgets
  # take the arrivals at SS and -min budgets those at FF, each corner timed in a session of its own, so a run
  # at SS converts the -max lines and a run at FF the -min lines of the file that the SS run left.
  read_corner_libraries $env(HANDOFF_LIBS)
  read_db $env(DATABASE)
  read_sdc $env(HANDOFF_MODE_SDC)
  read_spef $env(HANDOFF_PARASITICS)
  set side $env(HANDOFF_SIDE)
  set written $env(HANDOFF_SDC).tool
  write_sdc -digits 4 $written
  set tool_lines [read_lines $written]
  file delete $written
  set converted {}
  set references {}
  foreach line $tool_lines {
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$} $line -> command budget rest] ||
        ![regexp { -reference_pin (\[get_pins \{[^\}]*\}\]|\[get_pins [^\]]*\]|\S+)} $rest -> reference]} {
      continue
    }
    set rest [string map [list " -reference_pin $reference" ""] $rest]
    set sides [regexp -all -inline -- {-(?:max|min)\y} $rest]
    if {[llength $sides] != 1} {
      error "budget without exactly one of -max and -min: $line"
    }
    if {[lindex $sides 0] ne "-$side"} {
      continue
    }
    set pins [get_pins [lindex [string trim $reference {[]}] end]]
    if {[llength $pins] != 1} {
      error "reference pin that is not one pin: $line"
    }
    set late [expr {$command eq "set_input_delay" ? $side eq "max" : $side eq "min"}]
    set arrival [get_property $pins [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pins]: $line"
    }
    set ideal [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend converted [list $command -$side $rest [format "%s %.4f %s" $command $ideal $rest]]
    dict set references [list [expr {$late ? "late" : "early"}] [get_full_name $pins]] $arrival
  }
  if {![llength $converted]} {
    error "no -$side port budget with a reference pin in $env(HANDOFF_MODE_SDC)"
  }

  # The SS run starts from the file as the timer writes it, the FF run from the SS run's file.
  if {$side eq "max"} {
    set source_lines $tool_lines
  } else {
    set source_lines [read_lines $env(HANDOFF_SDC_BASE)]
  }
  set sdc [open $env(HANDOFF_SDC).tmp w]
  set corner [expr {$side eq "max" ? "SS" : "FF"}]
  dict for {reference arrival} $references {
    lassign $reference kind pin
    puts $sdc [format "# -%s budgets at %s: %s arrival %.4f ps at %s" $side $corner $kind $arrival $pin]
  }
  set index 0
  foreach line $source_lines {
    if {[regexp {^(set_input_delay|set_output_delay) \S+ (.*)$} $line -> command rest] &&
        [regexp { -reference_pin } $rest] && [regexp -- "-$side\\y" $rest]} {
      lassign [lindex $converted $index] expected_command - expected_rest replacement
      regsub { -reference_pin (\[get_pins \{[^\}]*\}\]|\[get_pins [^\]]*\]|\S+)} $rest "" rest
      if {$command ne $expected_command || $rest ne $expected_rest} {
        error "budget $index differs between the corners' sessions:\n$line\n$replacement"
      }
      set line $replacement
      incr index
    }
    # The driving cell names a library of one corner, so -library is left out for the cell to be found at every
    # corner.
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    puts $sdc $line
  }
  close $sdc
  if {$index != [llength $converted]} {
    error "[llength $converted] -$side budgets converted and $index replaced"
  }
  file rename -force $env(HANDOFF_SDC).tmp $env(HANDOFF_SDC)
  puts "constraints: $index -$side port budgets moved to the ideal clock at $corner"
} elseif {$env(HANDOFF_VIEW) eq "port slacks"} {
  # PORT SLACKS OF ONE MODE
  # The worst setup and hold slack of every port under one set of constraints, at one corner. Under the mode's
  # own constraints an output's capture at the reference pin shares clock tree with its launch, and the timer
  # gives the shared part's early-late difference back (clock reconvergence pessimism). The written file has no
  # such common path, so each path's credit is listed for the comparison.
  read_corner_libraries $env(HANDOFF_LIBS)
  read_verilog $env(HANDOFF_NETLIST)
  link_design $env(TOP)
  read_sdc $env(HANDOFF_CHECK_SDC)
  read_spef $env(HANDOFF_PARASITICS)
  set out [open $env(HANDOFF_SLACKS) w]
  set directions {}
  foreach port [all_inputs] {
    lappend directions $port -from
  }
  foreach port [all_outputs] {
    lappend directions $port -to
  }
  foreach {port direction} $directions {
    set name [get_full_name $port]
    foreach side {max min} {
      set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1000 -endpoint_path_count 50 \
        -unique_paths_to_endpoint]
      set worst ""
      set credit_free ""
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set slack [expr {[$end slack] * 1e12}]
        set credit [expr {abs([$end check_crpr]) * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$credit_free eq "" || $slack - $credit < $credit_free} {
          set credit_free [expr {$slack - $credit}]
        }
      }
      if {$worst ne ""} {
        puts $out [format "%s\t%s\t%.4f\t%.4f" $name $side $worst $credit_free]
      }
    }
  }
  close $out
} else {
  # LIBRARIES OF ONE CORNER
  set_thread_count $env(THREADS)
  foreach lib $env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_db $env(DATABASE)
  read_sdc $env(HANDOFF_SDC)
  read_spef $env(HANDOFF_SPEF)

  # TIMING MODEL
  write_timing_model -library_name $env(HANDOFF_LIB_NAME) $env(HANDOFF_LIB)

  # FLAT TIMING
  # Each arc of the model is timed again on the flat block in this session, for scripts/compare_model.py. Setup
  # and hold arcs carry the constraints' derates, as the model's margins do. Clock tree paths and clock-to-output
  # arcs are cell delays to the timer that reads the model, which derates them itself, so they are timed at a
  # derate of 1. Each is taken at the transition that the constraints give the ports (none: they set no driving
  # cell) and again at 20 ps, a point of the model's tables above the median that a BUFx4 gives at the ports.
  proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
  }

  proc tree_values {out derate transition} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      with_output_to_variable text {report_clock_latency -clock $name}
      foreach edge {rise fall} {
        if {![regexp "$edge -> $edge.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+latency" $text -> low high]} {
          error "no $edge latency of $name in the timer's report:\n$text"
        }
        puts $out [join [list tree $derate - $name $edge min $transition - - $low] \t]
        puts $out [join [list tree $derate - $name $edge max $transition - - $high] \t]
      }
    }
  }

  # An input's margin is its data arrival from the port, less the capture clock's arrival at the register, plus
  # the register's setup time (for hold the other way round), the largest over its endpoints for each clock.
  proc input_values {out derate transition} {
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {[llength [get_clocks -quiet $name]]} {
        continue
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set port_arrival [get_property $port arrival_${side}_${edge}]
          if {$port_arrival eq "" || abs($port_arrival) > 1e6} {
            continue
          }
          set best {}
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
              -endpoint_path_count 1] {
            if {![$end is_check] && ![$end is_path_delay]} {
              continue
            }
            set clock [get_name [$end target_clk]]
            set capture [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
            set data [expr {[$end data_arrival_time] - $port_arrival * 1e-12}]
            set margin [expr {$side eq "max" ? $data - $capture + [$end margin] : $capture - $data + [$end margin]}]
            if {![dict exists $best $clock] || $margin > [dict get $best $clock]} {
              dict set best $clock $margin
            }
          }
          dict for {clock margin} $best {
            puts $out [join [list [expr {$side eq "max" ? "setup" : "hold"}] $derate $name $clock $edge $side \
              $transition $transition - [ps $margin]] \t]
          }
        }
      }
    }
  }

  # Clock to output: the latest and the earliest arrival at each output from each clock, with the port's load.
  proc output_values {out derate transition} {
    foreach port [all_outputs] {
      set name [get_full_name $port]
      with_output_to_variable text {report_net -digits 4 $name}
      if {![regexp {Pin capacitance: ([0-9.]+)} $text -> load]} {
        error "no pin capacitance on the net of $name:\n$text"
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set best {}
          foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 \
              -endpoint_path_count 100] {
            if {[$end is_unconstrained]} {
              continue
            }
            set clock [get_name [$end startpoint_clock]]
            set arrival [$end data_arrival_time]
            if {![dict exists $best $clock] ||
                ($side eq "max" ? $arrival > [dict get $best $clock] : $arrival < [dict get $best $clock])} {
              dict set best $clock $arrival
            }
          }
          dict for {clock arrival} $best {
            puts $out [join [list output $derate $name $clock $edge $side $transition - $load [ps $arrival]] \t]
          }
        }
      }
    }
  }

  set out [open $env(HANDOFF_FLAT) w]
  foreach transition {0 20} {
    set_input_transition $transition [all_inputs]
    input_values $out derated $transition
  }

  set macro_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_cells [[$inst getMaster] getName]
    }
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  foreach cell [lsort -unique $macro_cells] {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$cell]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$cell]
  }
  foreach transition {0 20} {
    set_input_transition $transition [all_inputs]
    tree_values $out none $transition
    output_values $out none $transition
  }
  close $out
}
