# MACROS BY MASTER AND HIERARCHY
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $pattern, found [llength $found]"
  }
  return $found
}

# Pairs {lo hi} of a row of banks, in bank order. The bank is the number after "bank" or "beat", or even and odd,
# and the half is a name part "lo" or "hi".
proc bank_pairs {insts} {
  set banks {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp -nocase {(?:^|[^a-z])even(?:[^a-z]|$)} $name]} {
      set bank 0
    } elseif {[regexp -nocase {(?:^|[^a-z])odd(?:[^a-z]|$)} $name]} {
      set bank 1
    } elseif {![regexp -nocase {(?:bank|beat)[^0-9]*([0-9]+)} $name -> bank]} {
      error "no bank number in $name"
    }
    if {![regexp -nocase {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half]} {
      error "no lo or hi half in $name"
    }
    dict set banks $bank [string tolower $half] $inst
  }
  set pairs {}
  foreach bank [lsort -integer [dict keys $banks]] {
    lappend pairs [list [dict get $banks $bank lo] [dict get $banks $bank hi]]
  }
  return $pairs
}

set action_table [find_macros fakeram7_2048x39 * 1]
set template [find_macros fakeram7_64x256 *u_lookup* 1]
set fifo_pairs [bank_pairs [find_macros fakeram7_64x256 *u_fifo* 4]]
set pool_pairs [bank_pairs [find_macros fakeram_256x128 *u_pool* 8]]

# PLAN SCALE
set x_scale [expr {$die_width / $plan_width}]
set y_scale [expr {$die_height / $plan_height}]
proc region {name} {
  lassign [dict get $::plan_regions $name] x0 y0 x1 y1
  list [expr {$x0 * $::x_scale}] [expr {$y0 * $::y_scale}] [expr {$x1 * $::x_scale}] [expr {$y1 * $::y_scale}]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# The SRAM pins all lie on the west edge of the LEF (M4), so R0 faces west and MY faces east. place_macro puts
# the pins on M4 tracks, which can move a macro by half a track, so macros at the north edge start one track low.
set pin_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]

# ACTION TABLE
# Centred on its region, facing the ingress and the in_action pins.
lassign [region action_table] x0 y0 x1 y1
lassign [macro_size $action_table] w h
place_macro -macro_name [$action_table getName] -orientation R0 \
  -location [list $x0 [expr {($y0 + $y1 - $h) / 2}]]

# TEMPLATE
# At the east end of the control region, facing the table access logic, with its back to the pool row.
lassign [region control] x0 y0 x1 y1
lassign [macro_size $template] w h
place_macro -macro_name [$template getName] -orientation R0 -location [list [expr {$x1 - $w}] [expr {$core_y1 - $h - $pin_pitch}]]

# SEGMENT POOL AND PAYLOAD FIFO
# Each row holds facing pairs, lo (MY) west of hi (R0), with the backs of neighbouring pairs abutting, so the
# row's spare width goes to the channels. Pool channels hold the bank mux and bank registers, FIFO channels the
# gather and read registers. The mouth of a channel is its open end towards the corridor.
proc place_row {pairs region y mouth_at_top} {
  lassign [region $region] x0 y0 x1 y1
  lassign [macro_size [lindex $pairs 0 0]] w h
  set channel [expr {($x1 - $x0 - 2 * [llength $pairs] * $w) / [llength $pairs]}]
  set mouth_y [expr {$mouth_at_top ? $y + $h - $::mouth_depth : $y}]
  set x $x0
  set mouths {}
  foreach pair $pairs {
    lassign $pair lo hi
    place_macro -macro_name [$lo getName] -orientation MY -location [list $x $y]
    place_macro -macro_name [$hi getName] -orientation R0 -location [list [expr {$x + $w + $channel}] $y]
    lappend mouths [list [expr {$x + $w}] $mouth_y [expr {$x + $w + $channel}] [expr {$mouth_y + $::mouth_depth}]]
    set x [expr {$x + 2 * $w + $channel}]
  }
  puts [format "%s row: %d pairs, channels %.2f um" $region [llength $pairs] $channel]
  if {$channel < $::min_channel} {
    error "$region channels of [format %.2f $channel] um are below $::min_channel um"
  }
  return $mouths
}

lassign [macro_size [lindex $pool_pairs 0 0]] w h
set mouths [place_row $pool_pairs pool [expr {$core_y1 - $h - $pin_pitch}] 0]
lappend mouths {*}[place_row $fifo_pairs fifo $core_y0 1]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL MOUTHS
# Soft blockages keep logic out of the open end of each channel, where the routes into it crowd.
foreach box $mouths {
  create_blockage -region $box -soft
}
