# PARASITIC EXTRACTION
# Every extraction of the project, in the layout stages, the hand-off views and the clock tree check, runs
# flow/extract.tcl in OpenROAD on a DEF of the layout, with the kit's via resistances. The router's own
# extraction gives vias no resistance, with or without the kit's values on the cut layers: on run c2 hold at FF
# read up to 8 ps better in the flow than on sign-off's parasitics, in the clock nets that climb to M5 to M7.
# extract_spef writes SPEF from DEF, with the log beside the SPEF.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
proc extract_spef {def spef} {
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 4 -exit $::extract_script \
    >& [string map {.spef .extract.log} $spef]
}
