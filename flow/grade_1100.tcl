# SPEED GRADE 1.1 GHZ
# The default grade. Every other setting is that of flow/settings.tcl.
set core_period 909                      ;# ps

# ECO
# Release 2.0 keeps the grade's setup at SS at no less than release 1.4's +69.9 ps, which the ECO round reaches
# only when it aims past it.
set eco_setup_margin 75                  ;# ps
