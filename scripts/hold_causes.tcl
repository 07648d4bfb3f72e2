# A database before routing is timed with the placement's wire estimate, given as the word placement.
set estimated [expr {$env(HOLD_CAUSES_SPEF) eq "placement"}]
foreach file [concat $env(HOLD_CAUSES_DB) [expr {$estimated ? {} : $env(HOLD_CAUSES_SPEF)}]] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# FAST CORNER
foreach lib $env(FAST_LIBS) {
  read_liberty $lib
}
read_db $env(HOLD_CAUSES_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$estimated} {
  read_sdc $env(FUNC_SDC)
  source $env(KIT)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $env(HOLD_CAUSES_SPEF)
  read_sdc $env(FUNC_SDC)
}
set_operating_conditions -analysis_type on_chip_variation

# ENDPOINT CLASSES
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set name [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return "SRAM [regsub {_in(\[[0-9]+\])?$} $name {}]"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  if {$name eq "SI"} {
    return "scan SI"
  }
  return "flop D"
}

proc start_class {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    return "SRAM"
  }
  return "register"
}

# PATHS WITH HOLD BUFFERS
# The worst hold path to each endpoint, at the fast corner. The delay that a path needs beyond its start is its
# required time less the arrival at its startpoint (clock to output included); the capture clock's arrival against
# the start's shows whether skew or the endpoint's own hold time asks for it.
set rows {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set buffers 0
  foreach pin [$path pins] {
    if {[string match hold* [get_full_name [get_property $pin instance]]]} {
      incr buffers
    }
  }
  if {!$buffers} {
    continue
  }
  set start [$path start_path]
  set key "[start_class [$start pin]] to [endpoint_class [$path_end pin]]"
  set start_arrival [expr {[$start arrival] * 1e12}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set needed [expr {[$path_end data_required_time] * 1e12 - $start_arrival}]
  dict lappend rows $key [list [expr {$buffers / 2}] $start_arrival $capture $needed [expr {[$path_end slack] * 1e12}]]
}
if {![dict size $rows]} {
  puts "FAIL: no hold path holds a hold buffer"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

puts [format "%-28s %6s %8s %10s %10s %10s %8s" "start to endpoint" paths buffers "start ps" "capture ps" "needed ps" "slack ps"]
foreach key [lsort [dict keys $rows]] {
  set list [dict get $rows $key]
  puts [format "%-28s %6d %8d %10.1f %10.1f %10.1f %8.1f" $key [llength $list] [tcl::mathop::+ {*}[lmap row $list {lindex $row 0}]] \
    [mean [lmap row $list {lindex $row 1}]] [mean [lmap row $list {lindex $row 2}]] \
    [mean [lmap row $list {lindex $row 3}]] [mean [lmap row $list {lindex $row 4}]]]
}
puts "PASS: hold paths by class"
