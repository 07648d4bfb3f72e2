# The caller reads the layout with the slow corner's Liberty and defines fault, and the chains are left in the
# dict scan_chains. The clock tree stage only regroups the flops between the ends of each chain, and later repair
# only pads its hops, so the same rules hold from placement to the final layout.

# CELL KINDS
# A cell is a buffer, an inverter or a clock gate by its Liberty, and none of them otherwise.
set cell_kinds {}
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::cell_kinds $name]} {
    set kind ""
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      foreach candidate {buffer inverter clock_gate} {
        if {[get_property $cell is_$candidate]} {
          set kind $candidate
        }
      }
    }
    dict set ::cell_kinds $name $kind
  }
  dict get $::cell_kinds $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters, each with the count of
# inversions on the way, modulo 2.
proc scan_reach {net inversion} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend reached [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list flop $inst $inversion]
    } elseif {$kind in {buffer inverter} && [set next [output_net $inst]] ne "NULL"} {
      lappend reached {*}[scan_reach $next [expr {$inversion ^ ($kind eq "inverter")}]]
    }
  }
  return $reached
}

# The input port that a clock pin traces back to, through the clock input of a clock gate and through cells
# with one input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inputs [lmap input [[$candidate getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        set clocks [lmap input $inputs {expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}}]
        set next [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  return none
}

# What a scan enable pin hangs on: the scan_en port, with the count of inverters on the way, or else the first
# cell or net that breaks the path. Repair may have put an inverter pair on the scan_en tree, so inverters are
# followed and only an odd count fails. Each net keeps its answer, since every flop of a branch shares one.
set enable_sources {}
proc enable_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "no net" 0]
  }
  set seen {}
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[dict exists $::enable_sources $name]} {
      lassign [dict get $::enable_sources $name] source upstream
      incr inverters $upstream
      break
    }
    lappend seen $name $inverters
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      set source [expr {$ports eq "scan_en" ? "scan_en" : "port [join $ports {, }]"}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source "undriven net $name"
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni {buffer inverter}} {
      set source "[$inst getName] ([[$inst getMaster] getName]) on net $name"
      break
    }
    incr inverters [expr {$kind eq "inverter"}]
    set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set source "[$inst getName] with an open input"
      break
    }
  }
  if {![info exists source]} {
    set source "more than 64 cells above net $name"
  }
  foreach {name offset} $seen {
    dict set ::enable_sources $name [list $source [expr {$inverters - $offset}]]
  }
  return [list $source $inverters]
}

# A pin passes on scan_en itself, not on its complement or a constant. A clock gate's test enable must come
# through buffers alone.
set enable_counts {passed 0 behind_inverters 0}
proc enable_fault {iterm {inverters_allowed 1}} {
  lassign [enable_source $iterm] source inverters
  if {$source eq "scan_en" && $inverters && !$inverters_allowed} {
    return "scan_en through inverters ($inverters)"
  }
  if {$source eq "scan_en" && $inverters % 2 == 0} {
    dict incr ::enable_counts passed
    if {$inverters} {
      dict incr ::enable_counts behind_inverters
    }
    return ""
  }
  if {$source eq "scan_en"} {
    return "scan_en through an odd number of inverters ($inverters)"
  }
  return $source
}

# USED SPARES
set used_spares {}
if {[info exists env(SPARES_USED)] && $env(SPARES_USED) ne ""} {
  set channel [open $env(SPARES_USED)]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && ![string match #* [lindex $fields 0]]} {
      dict set used_spares [lindex $fields 2] 1
    }
  }
  close $channel
}

set channel [open $env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $channel]] \n]
close $channel

# TRACE
# Each chain runs from scan_in[k] through the scan input and QN of every flop to scan_out[k], and ends there.
set scan_chains {}
set chained {}
set enable_faults {}
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set inversion 0
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set reached [scan_reach $net $inversion]
    set loads [lsearch -all -inline -index 0 $reached flop]
    set ports [lsearch -all -inline -index 0 $reached port]
    if {[llength $loads] > 1} {
      fault "scan: chain $chain forks at net [$net getName] to [join [lmap load $loads {[lindex $load 1] getName}] {, }]"
      break
    }
    if {[llength $ports] && [llength $loads]} {
      fault "scan: chain $chain reaches [lindex $ports 0 1] at net [$net getName] and goes on"
    }
    if {![llength $loads]} {
      if {[llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
        set end [lindex $ports 0 1]
        set inversion [lindex $ports 0 2]
      } elseif {[llength $ports]} {
        fault "scan: chain $chain ends at [join [lmap port $ports {lindex $port 1}] {, }], not at scan_out\[$chain\]"
      } else {
        fault "scan: chain $chain stops at net [$net getName], which reaches no scan input or scan output"
      }
      break
    }
    lassign [lindex $loads 0] kind inst inversion
    if {[dict exists $chained [$inst getName]]} {
      fault "scan: chain $chain loops back to [$inst getName] of chain [dict get $chained [$inst getName]]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $domain} {
      fault "scan: chain $chain ($domain) holds [$inst getName], clocked from $port"
    }
    foreach prefix $synchronizers {
      if {[string match "$prefix.*" [$inst getName]]} {
        fault "scan: chain $chain holds synchronizer flop [$inst getName]"
      }
    }
    set source [enable_fault [$inst findITerm SE]]
    if {$source ne ""} {
      lappend enable_faults "scan: the scan enable of [$inst getName] on chain $chain hangs on $source"
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      fault "scan: chain $chain holds [$inst getName] ([[$inst getMaster] getName]), which has no QN"
      break
    }
    set inversion [expr {$inversion ^ 1}]
    set net [$output getNet]
  }
  set length [llength $flops]
  if {$end eq ""} {
    fault "scan: chain $chain does not end at scan_out\[$chain\]"
  } elseif {$inversion != $length % 2} {
    # The shift testbench takes a chain's inversion from its count of flops, so an inverter on a hop must be
    # caught here.
    fault "scan: chain $chain of $length flops [expr {$inversion ? "inverts" : "does not invert"}], against the parity of its length"
  }
  set used [lmap inst $flops {expr {[dict exists $used_spares [$inst getName]] ? [$inst getName] : [continue]}}]
  set names [lmap inst $flops {$inst getName}]
  dict set scan_chains $chain [list $domain $length $inversion $names $used]
  puts [format "scan chain %2d %-8s %5d flops" $chain $domain $length]
  foreach name $used {
    puts "scan chain $chain holds the used spare $name"
  }
}

set core_lengths [lmap {chain entry} $scan_chains {expr {$chain < $core_chains ? [lindex $entry 1] : [continue]}}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fault "scan: core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops differ by more than one"
}

# FLOPS OFF THE CHAINS
# Spare flops stay off the chains, with scan input and enable tied low, unless SPARES_USED lists them.
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set spare [string match $spare_pattern $name]
  if {!$spare && ![dict exists $chained $name]} {
    lappend unchained $name
  } elseif {$spare && [dict exists $chained $name] && ![dict exists $used_spares $name]} {
    fault "scan: spare flop $name is on chain [dict get $chained $name]"
  }
}

foreach name [lrange $unchained 0 9] {
  fault "scan: scan flop $name is on no chain"
}
if {[llength $unchained] > 10} {
  fault "scan: [expr {[llength $unchained] - 10}] more scan flops on no chain"
}

# CLOCK GATES
# A gate whose test enable misses scan_en stops the clock of its flops in shift whenever its functional
# enable is low.
set clock_gates 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "clock_gate"} {
    continue
  }
  incr clock_gates
  set iterm [$inst findITerm SE]
  set source [expr {$iterm eq "NULL" ? "no SE pin" : [enable_fault $iterm 0]}]
  if {$source ne ""} {
    lappend enable_faults "scan: the test enable of clock gate [$inst getName] ([[$inst getMaster] getName]) hangs on $source"
  }
}
foreach text [lrange $enable_faults 0 9] {
  fault $text
}
if {[llength $enable_faults] > 10} {
  fault "scan: [expr {[llength $enable_faults] - 10}] more scan enables off scan_en"
}
puts [format "scan enables: %d chained flops and %d clock gates, %d on scan_en (%d behind inverter pairs), %d off it" \
  [dict size $chained] $clock_gates [dict get $enable_counts passed] [dict get $enable_counts behind_inverters] \
  [llength $enable_faults]]
