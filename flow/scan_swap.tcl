# SYNCHRONIZERS
# Flops inside sre_sync instances stay plain flops, so that no chain passes through or ends on a synchronizer
# stage. Synthesis lists those instances.
set channel [open $env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $channel]] \n]
close $channel

proc in_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string match "$prefix.*" $name] || [string match "$prefix/*" $name]} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# A scan flop replaces each plain flop under the same name, with the same connections; its scan enable joins
# scan_en, and its scan input stays open until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr kept
    continue
  }
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced, $kept synchronizer flops kept plain"
