source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

if {$env(HANDOFF_VIEW) eq "layout"} {
  # CONSTRAINTS AND NETLIST
  source [file join [file dirname [info script]] setup_corners.tcl]
  write_sdc $env(HANDOFF_SDC)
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

  # ABSTRACT
  # The routing blockages over the reserved stripes only keep the block's router out. Written into the abstract
  # they would close the stripes to the chip's wires, so they are removed first.
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [dict exists $stripe_rules [$layer getName]]} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # Shapes grow by this factor to merge. From 6 on they closed the gap between wires on either side of a stripe.
  set abstract_bloat 4
  write_abstract_lef -bloat_factor $abstract_bloat $env(HANDOFF_LEF)

  # STRIPES IN THE ABSTRACT
  read_lef -library $env(HANDOFF_LEF)
  set blocked 0
  foreach box [[[ord::get_db] findMaster $env(TOP)] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $stripe_rules [$layer getName]]} {
      continue
    }
    set pitch [$layer getPitch]
    set stripe_width [expr {[dict get $stripe_rules [$layer getName] tracks] * $pitch}]
    set stripe_period [expr {[dict get $stripe_rules [$layer getName] every] * $pitch}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set low [$box xMin]
      set high [$box xMax]
    } else {
      set low [$box yMin]
      set high [$box yMax]
    }
    if {$low % $stripe_period < $stripe_width || $low / $stripe_period != ($high - 1) / $stripe_period} {
      incr blocked
    }
  }
  if {$blocked} {
    error "$blocked obstructions of the abstract lie in reserved stripes"
  }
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
  source $env(KIT)/setRC.tcl

  # PARASITICS
  extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
  write_spef $env(HANDOFF_SPEF)
  read_spef $env(HANDOFF_SPEF)

  # TIMING MODEL
  report_clock_latency
  write_timing_model -library_name [file rootname [file tail $env(HANDOFF_LIB)]] $env(HANDOFF_LIB)
}
