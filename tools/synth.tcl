set_thread_count $env(THREADS)

foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and polarity, so that scan, the equivalence check and the sign-off RTL check
# can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The header queue alone holds some 7,000 bits of flops, which must not stop synthesis as an oversized memory.
set_memory_limit 16384

# Each constant output gets its own tie cell, which scan stitching later removes from scan_out.
set_tie_cells -per_port

# SOURCES
set macros {}
foreach lib $env(SYNTH_LIBS) {
  if {[regexp {(fakeram[^/]*)\.lib$} $lib -> name]} {
    lappend macros $name
  }
}
set options [list -top $env(TOP)]
foreach name $macros {
  lappend options -blackbox $name
}
foreach dir $env(SYNTH_INCLUDES) {
  lappend options -include $dir
}
read_rtl {*}$options {*}$env(SYNTH_SOURCES)

# Synchronizers stay modules of their own, so that no logic merges into them and their instances can be listed.
set_keep_hierarchy sre_sync

read_sdc -read_dir $env(SDC_SOURCE_DIR) $env(SYNTH_SDC)

# SYNCHRONIZERS
# The flat netlist no longer tells which flops belong to a synchronizer, so their instance paths are listed
# for scan.
set list [open $env(SYNTH_SYNCHRONIZERS) w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sre_sync*"] {
  puts $list [get_full_name $cell]
}
close $list

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

write_netlist -flat $env(SYNTH_NETLIST)
report_results > $env(SYNTH_REPORTS)/results.rpt
report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.rpt
report_estimate -path_count 4 > $env(SYNTH_REPORTS)/estimate.rpt
report_checks -group_path_count 20 -format end > $env(SYNTH_REPORTS)/paths.rpt
