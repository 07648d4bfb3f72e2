source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

# DOUBLE INVERSIONS
# An inverter whose only load is a second inverter gives the second one's loads its own input back. Synthesis
# leaves such pairs behind flops, whose QN output already carries the value that the pair makes, and as repeaters
# of its own. Both cells go, and the repair after placement buffers the net where its loads need it.
proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
set inverters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne "" && [$cell is_inverter]} {
    dict set inverters $master 1
  }
}
proc second_inverter {first} {
  if {![dict exists $::inverters [[$first getMaster] getName]] || [$first isDoNotTouch]} {
    return NULL
  }
  set middle [[single_output $first] getNet]
  if {$middle eq "NULL" || [llength [$middle getBTerms]] || [llength [$middle getITerms]] != 2} {
    return NULL
  }
  foreach iterm [$middle getITerms] {
    if {[$iterm isInputSignal]} {
      set second [$iterm getInst]
    }
  }
  set output [[single_output $second] getNet]
  if {![dict exists $::inverters [[$second getMaster] getName]] || [$second isDoNotTouch] || $output eq "NULL" ||
      [llength [$output getBTerms]]} {
    return NULL
  }
  return $second
}
set pairs {}
foreach first [$block getInsts] {
  if {[second_inverter $first] ne "NULL"} {
    lappend pairs [$first getName]
  }
}
set removed 0
foreach name $pairs {
  set first [$block findInst $name]
  if {$first eq "NULL"} {
    continue
  }
  set second [second_inverter $first]
  if {$second eq "NULL"} {
    continue
  }
  set input [[single_input $first] getNet]
  set middle [[single_output $first] getNet]
  set output [[single_output $second] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  incr removed
}
puts "$removed pairs of inverters removed"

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
