# SCAN ORDER BY LEAF
# A shift hop between two leaves of the clock tree fails hold by the skew between them, while a hop within one
# leaf passes. Each chain keeps its flops, its first and its last flop, and the flops between are regrouped
# leaf by leaf, each leaf where the chain first met it, so that the chain still runs through the same bands.

proc single_input_cell {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}
}

# The scan input that a net reaches directly or through buffers and inverters.
proc next_scan_input {net} {
  set queue [list $net]
  for {set step 0} {$step < [llength $queue] && $step < 256} {incr step} {
    foreach iterm [[lindex $queue $step] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[single_input_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {[set scan_input [next_scan_input $net]] ne "NULL"} {
    set flop [$scan_input getInst]
    if {$flop in $chain} {
      error "scan chain $index loops at [$flop getName]"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $chain
}

# Buffers and inverters that drive nothing any more, and their nets, go.
proc remove_dangling {nets} {
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set chain_count [expr {$core_chains + $ring_chains}]
set hops_before 0
set hops_after 0
set freed {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $index]
  set leaf_rank {}
  set keyed {}
  set position 0
  foreach flop [lrange $chain 1 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    lappend keyed [list [dict get $leaf_rank $leaf] $position $flop]
    incr position
  }
  set middle [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set order [concat [lrange $chain 0 0] $middle [lrange $chain end end]]

  foreach sequence [list $chain $order] counter {hops_before hops_after} {
    for {set k 1} {$k < [llength $sequence]} {incr k} {
      set previous [[[lindex $sequence $k-1] findITerm CLK] getNet]
      if {$previous ne [[[lindex $sequence $k] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  for {set k 1} {$k < [llength $order]} {incr k} {
    set scan_input [[lindex $order $k] findITerm SI]
    set source [[[lindex $order $k-1] findITerm QN] getNet]
    if {[$scan_input getNet] ne $source} {
      lappend freed [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $source
    }
  }
}
remove_dangling $freed
puts "scan order: hops between leaves $hops_before before, $hops_after after"
