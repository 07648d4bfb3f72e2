source [file join [file dirname [info script]] settings.tcl]

set_thread_count $env(THREADS)

# LIBRARIES BY CORNER
# From the clock tree on, repair sees setup and hold at the slow and the fast corner together. The SRAMs have a
# typical view only, which both corners read.
define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# DESIGN
read_db $env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# Stages behind the clock tree set ::clock_tree_built first, so that the clocks are propagated and the port
# budgets count from the mean arrival at the registers.
read_sdc $env(FUNC_SDC)
source $env(KIT)/setRC.tcl
set_dont_use $env(PNR_DONT_USE)

# TOOL HOOKS
# A tool may add steps of its own at named points of a stage, from the file that PNR_HOOKS names.
if {[info exists env(PNR_HOOKS)] && $env(PNR_HOOKS) ne ""} {
  source $env(PNR_HOOKS)
}
proc run_hook {name args} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name {*}$args
  }
}

# EXTRACTED PARASITICS
# The timer reads the extraction through a SPEF file, once for each corner, since the kit has one set of rules.
source [file join [file dirname [info script]] parasitics.tcl]
proc read_extracted_parasitics {spef} {
  set def [string map {.spef .extract.def} $spef]
  write_def $def
  extract_spef $def $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# SETUP AND HOLD REPAIR
# Slew and setup are repaired with the hold buffers barred, as the kit leaves them, so that no HB cell serves as
# a plain buffer, and hold with them freed. Barring the plain buffers in hold repair as well removed no plain
# padding that the removal below leaves in (trial b3 of record c9 ended with 50,440 logic instances at 1.1 GHz
# against 50,375 without the bar), so they stay free there.
# The router's setup repair also mends the hold misses that it finds and takes its own moves back when hold ends
# worse, which plain buffers alone could not prevent (record c7), so hold is repaired once ahead of setup too. The
# setup repair pads its own hold misses with plain buffers, since the HB cells are barred then, and it resizes HB
# cells of the padding on its paths into plain buffers. Padding that is no longer an HB cell comes out again, and
# the hold repair behind pads the same ends. An empty setup margin skips setup.
proc hold_padding {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc repair_hold {setup_margin hold_margin} {
  unset_dont_use $::hold_buffers
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[run_hook repair_options]
  set_dont_use $::hold_buffers
}

proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_hold [expr {$setup_margin eq "" ? 0 : $setup_margin}] $hold_margin
  if {$setup_margin eq ""} {
    return
  }
  repair_timing -setup -setup_margin $setup_margin
  set plain {}
  dict for {name inst} [hold_padding] {
    if {[[$inst getMaster] getName] ni $::hold_buffers} {
      lappend plain $name
    }
  }
  if {[llength $plain]} {
    puts "[llength $plain] plain buffers of hold padding removed"
    remove_buffers [get_cells $plain]
  }
  repair_hold $setup_margin $hold_margin
}
