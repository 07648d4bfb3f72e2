# SPEED GRADE 1.1 GHZ
# The default grade. Every other setting is that of flow/settings.tcl.
set core_period 909                      ;# ps
