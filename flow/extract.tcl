foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# VIA RESISTANCE
# The kit's values for the timer's estimate (setRC.tcl, in kilohms) go onto the cut layers, which the LEF leaves
# without resistance.
set channel [open $env(KIT)/setRC.tcl]
set text [read $channel]
close $channel
set count 0
foreach {line via resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  incr count
}
if {!$count} {
  error "no via resistance found in $env(KIT)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
