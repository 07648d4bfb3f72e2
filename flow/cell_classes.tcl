# LIBERTY CLASSES
# Cells are classed from the kit's Liberty itself: clock gates by their clock-gating attribute, scan flops by a
# next state that selects between two inputs, full adders by a sum and a carry output, and gates by their count
# of inputs. Names are never matched.

proc liberty_truth {function inputs} {
  set text [string map {* " && " & " && " + " || " | " || "} $function]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)}]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach input $inputs {
      set value($input) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $text]
  }
  return $table
}

proc liberty_inputs {function} {
  lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
}

# True when the function is a two-way select between two of its three inputs, in either polarity.
proc liberty_is_select {function} {
  set inputs [liberty_inputs $function]
  if {[llength $inputs] != 3} {
    return 0
  }
  foreach select $inputs {
    set others [lsearch -all -inline -not -exact $inputs $select]
    foreach {a b} [list {*}$others [lindex $others 1] [lindex $others 0]] {
      foreach polarity {0 1} {
        set expected [liberty_truth "((!$select) * ($a)) + (($select) * ($b))" $inputs]
        if {$polarity} {
          set expected [liberty_truth "!(((!$select) * ($a)) + (($select) * ($b)))" $inputs]
        }
        if {[liberty_truth $function $inputs] eq $expected} {
          return 1
        }
      }
    }
  }
  return 0
}

proc liberty_is_adder {functions} {
  set sums 0
  set carries 0
  foreach function $functions {
    set inputs [liberty_inputs $function]
    if {[llength $inputs] != 3} {
      continue
    }
    lassign $inputs a b c
    set table [liberty_truth $function $inputs]
    foreach expected [list "$a ^ $b ^ $c" "!($a ^ $b ^ $c)"] {
      if {$table eq [liberty_truth $expected $inputs]} {
        incr sums
      }
    }
    foreach expected [list "($a * $b) + ($a * $c) + ($b * $c)" "!(($a * $b) + ($a * $c) + ($b * $c))"] {
      if {$table eq [liberty_truth $expected $inputs]} {
        incr carries
      }
    }
  }
  expr {$sums && $carries}
}

# Classes of the cells in the Liberty files: flop, scan_flop, clock_gate, full_adder and wide_gate.
proc cell_classes {files} {
  set classes {}
  foreach file $files {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set stack {}
    foreach line [split $data \n] {
      if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
        lappend stack $group
        switch $group {
          cell {
            set cell $name
            array set kind {flop 0 latch 0 clock_gate 0 select 0}
            set inputs 0
            set functions {}
          }
          ff {
            set kind(flop) 1
          }
          latch - statetable {
            set kind(latch) 1
          }
        }
      } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
        set where [lindex $stack end]
        if {$attribute eq "clock_gating_integrated_cell"} {
          set kind(clock_gate) 1
        } elseif {$where eq "pin" && $attribute eq "direction" && $value eq "input"} {
          incr inputs
        } elseif {$where eq "pin" && $attribute eq "function"} {
          lappend functions $value
        } elseif {$where eq "ff" && $attribute eq "next_state" && [liberty_is_select $value]} {
          set kind(select) 1
        }
      }
      foreach brace [regexp -all -inline {\}} $line] {
        if {[lindex $stack end] eq "cell"} {
          set found {}
          if {$kind(flop)} {
            lappend found flop
          }
          if {$kind(flop) && $kind(select)} {
            lappend found scan_flop
          }
          if {$kind(clock_gate)} {
            lappend found clock_gate
          }
          if {!$kind(flop) && !$kind(latch) && !$kind(clock_gate)} {
            if {[liberty_is_adder $functions]} {
              lappend found full_adder
            }
            if {$inputs >= 4} {
              lappend found wide_gate
            }
          }
          dict set classes $cell $found
        }
        set stack [lrange $stack 0 end-1]
      }
    }
  }
  return $classes
}

# Names of the cells that get one free site on each side.
proc padded_cells {classes} {
  set padded {}
  dict for {cell found} $classes {
    if {[llength [lsearch -all -inline -regexp $found {^(scan_flop|clock_gate|full_adder|wide_gate)$}]]} {
      lappend padded $cell
    }
  }
  return $padded
}
