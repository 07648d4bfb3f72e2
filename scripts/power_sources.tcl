# Feed points for the static IR drop: the crossings of the block's M7 straps with the chip's M8 straps above,
# which run east to west at 10.8 um for each net, VDD and VSS alternating at half that pitch.
set m8_pitch 10.8
set m8_first {VDD 2.7 VSS 8.1}

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(POWER_DEF)
set block [ord::get_db_block]

puts "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name in $env(POWER_DEF)"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      dict lappend straps $x [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![dict size $straps]} {
    error "$net_name has no M7 straps"
  }
  set points {}
  foreach x [lsort -real [dict keys $straps]] {
    foreach span [dict get $straps $x] {
      lassign $span low high
      set first [expr {[dict get $m8_first $net_name] + $m8_pitch * ceil(($low - [dict get $m8_first $net_name]) / $m8_pitch)}]
      for {set y $first} {$y <= $high} {set y [expr {$y + $m8_pitch}]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts stderr "$net_name: [dict size $straps] M7 straps, [llength $points] feed points"
}
