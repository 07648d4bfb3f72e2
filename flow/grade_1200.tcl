# SPEED GRADE 1.2 GHZ
# The same RTL, floorplan and flow as the 1.1 GHz grade. Only what a measurement at 833 ps gave a reason to
# change is set here, and the values of flow/settings.tcl hold for the rest.
set core_period 833                      ;# ps

# CLOCK TREE
# With the full buffer list the tree of this grade's placement came out one level deeper than the 1.1 GHz
# grade's (eight levels, 300.2 to 317.5 ps when built), and its latest register read 360.0 ps at SS once
# extracted, over the 350 ps limit (c4). Built from the two strongest buffers alone, the same placement gives
# 270.6 to 290.4 ps, as the 1.1 GHz grade's tree does with the full list.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ROUTING
# Global route reads setup pessimistic against the routed, extracted layout, by 47 ps at 909 ps (r3) and by
# 101 ps at 833 ps (g1), where one FIFO write-data net took a 465 um detour around the congestion at the FIFO
# pin edge and was routed in 129 um. The stop threshold of the 1.1 GHz grade, 2% of its period, stopped g1
# at -64.2 ps although its routed layout read +36.5 ps. A tenth of the period stays below both offsets.
set route_least_wns -83                  ;# ps

# ECO
# The flow's ECO setup margin of 60 ps lies past what the routed layout of this grade reaches on
# its SRAM address paths. Chasing it, the round changed 777 cells and rerouted 3,299 nets, and the reroute's
# detours left setup at -55.6 ps (record c9). Release 2.0 holds this grade to at least +30 ps, so the round aims at
# 40 ps. The hold margin is kept.
set eco_setup_margin 40                  ;# ps
set eco_hold_margin 8                    ;# ps
