# SETUP
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M5-M7                   ;# clock nets above the leaf level
set clock_wire_layer M5

# FLOORPLAN
set die_size {375.840 187.920}           ;# um, 46% utilization at release 1.0
set aspect 2.0                           ;# die width over height
set core_margin 2.16                     ;# die edge to core, 8 rows
set tap_distance 25

# The plan's regions are drawn for a 370 um by 185 um die and scale with the die that synthesis gives.
set plan_width 370.0
set plan_height 185.0
set plan_regions {
  ingress       {0 0 35 185}
  action_table  {35 9 56 176}
  control       {56 92.5 150 185}
  pool          {150 92.5 345 185}
  fifo          {60 0 255 92.5}
  egress        {340 0 370 185}
}

# MACROS
set macro_halo 2.0                       ;# no rows within this distance of a macro
set min_channel 12.0                     ;# least room between the two macros of a pair
set mouth_depth 6.0                      ;# soft blockage across each channel mouth

# RULES
set padding_sites 1
set stripe_rules {
  M7 {tracks 8 every 40}
  M6 {tracks 8 every 80}
}

# POWER GRID
# Straps alternate VDD and VSS at half their pitch. M6 and M7 straps sit in the middle of the free band between
# two reserved stripes.
set rail_width 0.018
set straps {
  M5 {width 0.12 pitch 5.12}
  M6 {width 0.288 pitch 10.24}
  M7 {width 0.544 pitch 10.24}
}
set m6_m7_cut_pitch {0.34 0.08}

# PINS
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_north M5
set pin_edge_margin 3.0                  ;# first and last pin from the corner
set pin_length 0.084                     ;# from the die edge inwards

# SCAN
set core_chains 15
set ring_chains 1
set scan_band 10.0                       ;# height of the bands that order flops for stitching

# PLACEMENT
set place_density 0.55
set place_seed 1
set place_keep_repair 0                  ;# overflow below which timing-driven placement keeps its buffers
set timing_paths_per_unit 5

# SPARE CELLS
# Kits for metal-only changes of the control logic, sized and placed in the design plan's spare cell section.
# Roles and masters of one kit, besides its tie cell. The flops are the registers' own scan flop.
set spare_kit {
  flop0  SDFHx1_ASAP7_75t_L
  flop1  SDFHx1_ASAP7_75t_L
  inv0   INVx1_ASAP7_75t_L
  inv1   INVx1_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  and2a  AND2x2_ASAP7_75t_L
  and2b  AND2x2_ASAP7_75t_L
  or2    OR2x2_ASAP7_75t_L
  ao22a  AO22x1_ASAP7_75t_L
  ao22b  AO22x1_ASAP7_75t_L
  oa21a  OA21x2_ASAP7_75t_L
  oa21b  OA21x2_ASAP7_75t_L
  xor2   XOR2x1_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pattern spare_k*               ;# every spare instance and tie net
set spare_clock_pin CLK
set spare_clocks {core_clk ring_clk}     ;# ungated clocks that a spare flop may hang on
set spare_ring_kits 2                    ;# kits by the ring node whose flops take ring_clk
set spare_pitch 36.0                     ;# um, kit grid over the core
set spare_kits 67                        ;# kits by the ring node and the port registers and on the grids
set spare_dense_regions {ingress action_table control egress}
set spare_reach 30.0                     ;# um, most that a logic cell may lie from its nearest kit

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_lead 5                    ;# ps at SS, SRAM clock pins ahead of the registers' mean
set sram_clock_lead_limit 10             ;# ps at SS, the most that a pin may lead by the estimate
set sram_clock_candidates 12             ;# nearest feed nets tried for each SRAM
set clock_max_skew 30                    ;# ps, the port register window
set port_register_target 15              ;# ps at SS, by the estimate, from the port registers' mean
set port_register_candidates 8           ;# nearest ungated leaf nets tried for each port register
set port_register_reach 40               ;# um from a port register to a candidate leaf's buffer
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_setup_margin 0                   ;# ps, the placement estimate reads setup some 30 ps short
set cts_hold_margin 2                    ;# ps

# ROUTING
# A quarter of the tracks kept back left 2,637 gcell edges over the adjusted capacity at the FIFO's odd channel,
# all with free tracks. The incremental route after repair then detoured a FIFO read-data net (563 ps on one gate)
# and read -188.1 ps on a layout that reads +43.1 ps with a fifth kept back and 246 such edges (record c7).
set route_adjustment 0.20                ;# share of each layer's tracks kept back at global route
set route_setup_margin 5                 ;# ps
set route_hold_margin 2                  ;# ps
set route_least_wns -18                  ;# ps, 2% of the period, to start detailed routing
set route_time_limit 2400                ;# s of detailed routing
# Rows take fillers of the threshold voltage of their neighbours, so both flavours are listed.
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ECO
set eco_setup_margin 60                  ;# ps on extracted wires, release 1.0's +53.1 ps at sign-off and some in hand
set eco_hold_margin 8                    ;# ps, release 1.0's +7.3 ps at sign-off and some in hand

# SPEED GRADE
# The grade's own file sets the core period and whatever it changes of the values above.
source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
