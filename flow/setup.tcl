source [file join [file dirname [info script]] settings.tcl]

set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# DESIGN
if {[info exists env(DATABASE)]} {
  read_db $env(DATABASE)
} else {
  read_verilog $env(NETLIST)
  link_design $env(TOP)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# A query in the constraints that finds nothing stops the stage, because the constraint around it would
# silently go missing. After the clock tree, a stage sets ::clock_tree_built and reads the constraints again
# with this proc, so that the port budgets count from the tree's mean arrival.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::strict_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}
read_constraints $env(FUNC_SDC)

# PARASITICS
source $env(KIT)/setRC.tcl

set_dont_use $env(PNR_DONT_USE)

# SCAN TWINS
# Each plain flop has a scan flop of the same edge, drive and threshold flavour, which replaces it.
proc scan_twin {master} {
  if {![regsub {^DFF([HL])QN(x[0-9]+_.*)$} [$master getName] {SDF\1\2} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}
