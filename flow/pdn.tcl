# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on the rows, M5 straps that also cross the SRAM M4 rails, then M6 and M7 straps. The M7
# straps are the block's supply pins, for the chip's M8 grid above.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# A strap pair starts where its first strap is centred in a free band, counted from the die origin like the
# stripes; layers without stripes start half a band in.
proc strap_offset {layer_name width pitch origin} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set band [expr {$pitch / 2.0}]
  set stripe 0.0
  if {[dict exists $::stripe_rules $layer_name]} {
    set track [ord::dbu_to_microns [$layer getPitch]]
    set stripe [expr {[dict get $::stripe_rules $layer_name tracks] * $track}]
    set band [expr {[dict get $::stripe_rules $layer_name every] * $track}]
  }
  set first [expr {$stripe + ($band - $stripe - $width) / 2.0}]
  expr {fmod($first - $origin + 10.0 * $pitch, $band)}
}
foreach {layer strap} $straps {
  set strap_width [dict get $strap width]
  set strap_pitch [dict get $strap pitch]
  set origin [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? $core_x0 : $core_y0}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [strap_offset $layer $strap_width $strap_pitch $origin]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts closer than the kit's V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM GRID
# The core's M5 straps pass over the SRAMs and land on their M4 rails.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
