# SPARE CELL KITS
# Kits of spare cells for metal-only changes, placed beside the ring node and the port registers, on a grid over
# the core and on a second grid, of the pitch over the square root of two, over the regions that hold control
# logic. A point on a macro moves to the nearest side of the macro that leaves it in the core and off every
# other macro. Inputs go to the kit's own tie cell and outputs stay open. The flops are clocked ahead of the tree,
# by ring_clk in the kits beside the ring node and by core_clk elsewhere, so that the tree balances them like any
# register of their domain.

proc spare_box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {ord::dbu_to_microns $value}]
lassign $core core_x0 core_y0 core_x1 core_y1

# Macros with their halo and room for a kit's row on either side.
set keep_out [expr {$macro_halo + 2.0}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [spare_box_of $inst] x0 y0 x1 y1
    lappend macro_boxes [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
  }
}

proc spare_free {x y} {
  if {![spare_inside $x $y [list [expr {$::core_x0 + 4.0}] [expr {$::core_y0 + 1.0}] [expr {$::core_x1 - 12.0}] \
      [expr {$::core_y1 - 1.0}]]]} {
    return 0
  }
  foreach box $::macro_boxes {
    if {[spare_inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

# The point pulled into the core, then the nearest free point beside the macro that covers it, or nothing.
proc spare_moved {x y} {
  set x [expr {min(max($x, $::core_x0 + 4.0), $::core_x1 - 12.0)}]
  set y [expr {min(max($y, $::core_y0 + 1.0), $::core_y1 - 1.0)}]
  foreach box $::macro_boxes {
    if {![spare_inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set sides [list [list [expr {$x - $x0}] [expr {$x0 - 0.1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 0.1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 0.1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 0.1}]]]
    foreach side [lsort -real -index 0 $sides] {
      lassign $side distance new_x new_y
      if {[spare_free $new_x $new_y]} {
        return [list $new_x $new_y]
      }
    }
    return {}
  }
  return [list $x $y]
}

# Points of a grid of the given pitch over a box, at the centres of its squares.
proc spare_grid {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
  return $points
}

# Kits beside the ring node, at the mean place of the ring flops, one above the other.
proc spare_centre {insts} {
  set xs [lmap inst $insts {[$inst getBBox] xCenter}]
  set ys [lmap inst $insts {[$inst getBBox] yCenter}]
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [spare_centre $ring_flops] ring_x ring_y
set anchors {}
for {set kit 0} {$kit < $spare_ring_kits} {incr kit} {
  lappend anchors [list $ring_x [expr {$ring_y + ($kit - ($spare_ring_kits - 1) / 2.0) * 2.16}]]
}
set ring_points [llength $anchors]

# Kits beside the west and east port registers, the flops that the in_ and out_ ports reach through logic alone,
# one at the mean place of each edge's northern and southern half.
proc spare_port_flops {pattern forward} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  dict values $found
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
foreach {pattern forward} {in_* 1 out_* 0} {
  set flops [spare_port_flops $pattern $forward]
  foreach half {south north} {
    set members [lmap inst $flops {
      set y [ord::dbu_to_microns [[$inst getBBox] yCenter]]
      expr {($half eq "south") == ($y < $middle) ? $inst : [continue]}
    }]
    if {[llength $members]} {
      lappend anchors [spare_centre $members]
    }
  }
}

set candidates [concat $anchors [spare_grid $core $spare_pitch]]
set die [$block getDieArea]
set x_scale [expr {[ord::dbu_to_microns [$die xMax]] / $plan_width}]
set y_scale [expr {[ord::dbu_to_microns [$die yMax]] / $plan_height}]
foreach name $spare_dense_regions {
  lassign [dict get $plan_regions $name] x0 y0 x1 y1
  set box [list [expr {max($x0 * $x_scale, $core_x0)}] [expr {max($y0 * $y_scale, $core_y0)}] \
    [expr {min($x1 * $x_scale, $core_x1)}] [expr {min($y1 * $y_scale, $core_y1)}]]
  lappend candidates {*}[spare_grid $box [expr {$spare_pitch / sqrt(2.0)}]]
}

# Grid points that land within a third of a pitch of a grid kit already taken are dropped. The kits by the ring
# node and the port registers are kept apart from the grids, so that the count of kits does not hang on where the
# registers were placed.
set points {}
set grid_points {}
foreach point $candidates {
  set moved [spare_moved {*}$point]
  if {![llength $moved]} {
    continue
  }
  lassign $moved x y
  set anchor [lsearch -exact $anchors $point]
  if {$anchor >= 0} {
    lappend points [list $x $y [expr {$anchor < $ring_points ? "ring_clk" : "core_clk"}]]
    continue
  }
  set near 0
  foreach taken $grid_points {
    if {hypot($x - [lindex $taken 0], $y - [lindex $taken 1]) < $spare_pitch / 3.0} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend points [list $x $y core_clk]
    lappend grid_points [list $x $y]
  }
}

# KITS
set db [ord::get_db]
set kit_index 0
foreach point $points {
  lassign $point x y clock
  set prefix [format "spare_k%03d" $kit_index]
  set clock_net [$block findNet $clock]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  foreach {role master_name} $spare_kit {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    lappend cells $inst
  }

  # One row from the point, west to east, with a site of room on each side for padded cells.
  set site_width [ord::dbu_to_microns [[$db findMaster $spare_tie] getWidth]]
  set position $x
  foreach inst $cells {
    $inst setLocation [ord::microns_to_dbu $position] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set position [expr {$position + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.108}]
    if {[$inst findITerm $spare_clock_pin] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr kit_index
}
global_connect
puts [format "%d spare kits of %d cells, %d by the ring node and %d by the port registers, pitch %.1f um, %d dense regions" \
  $kit_index [expr {[llength $spare_kit] / 2 + 1}] [llength [lsearch -all -index 2 $points ring_clk]] [expr {[llength $anchors] - $ring_points}] $spare_pitch \
  [llength $spare_dense_regions]]
