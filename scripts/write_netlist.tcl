read_db $env(NETLIST_DB)

# Taps, fillers and decaps have no signal pin and no simulation model, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST)

# FUNCTIONAL COPY
# The equivalence check compares the functional mode only, and its reference has no scan outputs.
if {![info exists env(NETLIST_FUNCTIONAL)]} {
  exit
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $env(NETLIST_FUNCTIONAL)
