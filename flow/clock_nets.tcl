# CLOCK NET CLASSES
# A leaf net reaches a register or SRAM pin. Every other clock net is part of a trunk, the nets into clock
# gates included, and routes on the clock layers. A net that feeds a further level of the tree is held to the
# clock layers too where registers also hang on it, as a clock gate's output can after the tree stage moves a
# port register onto it.

proc is_leaf_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master findMTerm QN] ne "NULL"}
}

proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    set feeds 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[is_leaf_pin $iterm]} {
          set leaf 1
        } else {
          set feeds 1
        }
      }
    }
    if {!$leaf || $feeds} {
      lappend trunks $net
    }
  }
  return $trunks
}

# True when the net is fed from the port through buffers and inverters alone, with no clock gate between.
proc ungated_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $port}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
