source [file join [file dirname [info script]] pin_order.tcl]

set pin_order [read_pin_order $env(INTERFACE_DOC)]
suppress_message PPL 70

# POSITIONS
# Pins are spread evenly between anchors along each edge, on free tracks of their layer outside the reserved
# stripes. Anchors: in_action beside the action table's address pins, and core_clk at the middle of the north edge.

proc free_tracks {layer_name vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  if {![dict exists $::stripe_rules $layer_name]} {
    return $tracks
  }
  set pitch [$layer getPitch]
  set width [expr {[dict get $::stripe_rules $layer_name tracks] * $pitch}]
  set period [expr {[dict get $::stripe_rules $layer_name every] * $pitch}]
  set free {}
  foreach track $tracks {
    if {$track % $period >= $width + $pitch / 2} {
      lappend free $track
    }
  }
  return $free
}

proc place_edge {edge ports layer anchors low high} {
  set tracks [free_tracks $layer [expr {$edge eq "north"}]]
  set die [[ord::get_db_block] getDieArea]
  set marks [list [list -1 $low]]
  foreach port $ports {
    if {[dict exists $anchors $port]} {
      lappend marks [list [lsearch -exact $ports $port] [dict get $anchors $port]]
    }
  }
  lappend marks [list [llength $ports] $high]
  set used {}
  for {set mark 0} {$mark < [llength $marks] - 1} {incr mark} {
    lassign [lindex $marks $mark] from start
    lassign [lindex $marks $mark+1] to end
    for {set index [expr {$from + 1}]} {$index <= min($to, [llength $ports] - 1)} {incr index} {
      set target [ord::microns_to_dbu [expr {$start + ($end - $start) * ($index - $from) / double($to - $from)}]]
      set track [expr {max(0, [lsearch -sorted -integer -bisect $tracks $target])}]
      while {[lindex $tracks $track] in $used} {
        incr track
      }
      set position [lindex $tracks $track]
      if {$position eq ""} {
        error "no free $layer track left on the $edge edge for [lindex $ports $index]"
      }
      lappend used $position
      set along [ord::dbu_to_microns $position]
      set inward [expr {$::pin_length / 2.0}]
      switch $edge {
        west  { set location [list $inward $along] }
        east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inward}] $along] }
        north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inward}]] }
      }
      set thickness [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
      set size [expr {$edge eq "north" ? [list $thickness $::pin_length] : [list $::pin_length $thickness]}]
      place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size
    }
  }
}

set anchors {}
foreach iterm [$action_table getITerms] {
  if {[regexp {^addr_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
    set box [$iterm getBBox]
    dict set anchors "in_action\[$bit\]" [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
dict set anchors core_clk [expr {$die_width / 2.0}]

foreach edge {west east north} {
  set length [expr {$edge eq "north" ? $die_width : $die_height}]
  place_edge $edge [dict get $pin_order $edge] [set pin_layer_$edge] $anchors $pin_edge_margin \
    [expr {$length - $pin_edge_margin}]
}
