# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through clock gates (their clock input),
# buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    set clocks {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
        if {[[$input getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks $input
        }
      }
    }
    if {[llength $clocks] == 1} {
      set net [[lindex $clocks 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "[$inst getName] is clocked from '$port', neither core_clk nor ring_clk" }
  }
}

# ORDER BY LOCATION
# The scan outputs are timed in the functional mode, so each chain ends on the flop nearest its scan_out pin,
# and the long hop to that flop falls on the shift path instead. The other flops are taken in horizontal bands,
# alternately west to east and east to west, and each chain is a run of this order, so it stays within a few
# neighbouring bands.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc build_chains {flops first count band} {
  set ends {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set box [[lindex [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set nearest ""
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$inst ni $ends && ($nearest eq "" || $distance < $best)} {
        set nearest $inst
        set best $distance
      }
    }
    lappend ends $nearest
  }
  set order [serpentine [lmap inst $flops {expr {$inst in $ends ? [continue] : $inst}}] $band]
  set total [llength $flops]
  set taken 0
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total * ($chain + 1) / $count - $total * $chain / $count - 1}]
    lappend chains [concat [lrange $order $taken [expr {$taken + $size - 1}]] [list [lindex $ends $chain]]]
    incr taken $size
  }
  return $chains
}

set band [ord::microns_to_dbu $scan_band]
set chains [concat [build_chains $core_flops 0 $core_chains $band] [build_chains $ring_flops $core_chains $ring_chains $band]]

# STITCH
# Each flop's QN feeds the next scan input, so the shifted data inverts at every stage. The tie cell that held
# each scan output low goes.
proc output_net {inst index position} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_${index}_$position"]
    $iterm connect $net
  }
  return $net
}

set report [open $env(STAGE_REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain flops "first / last"]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $index $position]
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  set domain [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d  %s / %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan stitch: [llength $core_flops] core flops in $core_chains chains, [llength $ring_flops] ring flops in $ring_chains"
