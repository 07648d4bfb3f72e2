set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

# LIBRARIES AND LAYOUT
# Late arrivals at the slow corner, on the clock tree check's extraction.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(CLOCK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source $env(KIT)/setRC.tcl
read_spef $env(CLOCK_SPEF)

# SINKS
set sinks [all_registers -edge_triggered -clock core_clk -clock_pins]
set names [lmap pin $sinks {get_full_name $pin}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && "[$inst getName]/clk" ni $names} {
    lappend sinks [get_pins "[$inst getName]/clk"]
  }
}
set arrivals {}
foreach pin $sinks {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && abs($value) < 1e6} {
    lappend arrivals [list $pin $value]
  }
}
set arrivals [lsort -real -decreasing -index 1 $arrivals]
set count [llength $arrivals]
set latest [lindex $arrivals 0 1]
set earliest [lindex $arrivals end 1]

# CLOCK PATH OF A SINK
# The cells from the port to the sink, found by walking the clock net's single driver back.
proc clock_path {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set out [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend path [list [$inst getName] [[$inst getMaster] getName] [get_property $out arrival_max_rise] \
      {*}[lmap value [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]] {ord::dbu_to_microns $value}]]
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set net [$input getNet]
      }
    }
  }
  return [lreverse $path]
}

# REPORT
set window $env(CLOCK_SINKS_WINDOW)
puts [format "core_clk: %d sinks, insertion at SS %.1f to %.1f ps; sinks within %s ps of the latest:" $count \
  $earliest $latest $window]
set out [open $env(CLOCK_SINKS_OUT) w]
puts $out "sink\tarrival_ps\tx_um\ty_um\tgates\tlevels\tbranch"
set by_branch {}
set shown 0
foreach entry $arrivals {
  lassign $entry pin value
  if {$value < $latest - $window} {
    break
  }
  set path [clock_path $pin]
  set gates [llength [lsearch -all -index 1 $path ICG*]]
  set branch [expr {$gates ? [lindex [lsearch -inline -index 1 $path ICG*] 0] : "ungated"}]
  dict incr by_branch $branch
  set inst [get_property $pin instance]
  set box [[$block findInst [get_full_name $inst]] getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%s" [get_full_name $pin] $value $x $y $gates [llength $path] $branch]
  if {$shown < $env(CLOCK_SINKS_PATHS)} {
    puts [format "%s %.1f ps at (%.1f, %.1f), %d levels, %d gates" [get_full_name $pin] $value $x $y \
      [llength $path] $gates]
    set previous 0.0
    foreach step $path {
      lassign $step name master arrival step_x step_y
      puts [format "    %-44s %-24s %7.1f ps (+%5.1f) at (%.1f, %.1f)" $name $master $arrival \
        [expr {$arrival - $previous}] $step_x $step_y]
      set previous $arrival
    }
    incr shown
  }
}
close $out
puts "late sinks by branch:"
foreach {branch number} [lsort -stride 2 -integer -decreasing -index 1 $by_branch] {
  puts "  $branch $number"
}
