source /opt/signoff/sdc.tcl

# CLOCKS
# The speed grade gives the core period in ps (CORE_PERIOD): 909 at 1.1 GHz, 833 at 1.2 GHz.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so their delays get twice the usual variation. At SS their late
# delays and setup checks also take the slow-corner scale of the kit's SRAM-threshold cells (1.623, from
# scripts/sram_scales.py), and at FF their early delays the fast-corner scale (0.674), each with the usual 5% on
# top. Checks keep their typical values at FF, since a smaller hold requirement cannot be relied on without a
# fast model. The corner comes from sign-off (SIGNOFF_CORNER) or from the flow (TIMING_CORNER). A session that
# names none, as the layout stages and the hand-off constraints do, takes both scales.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram_256x128}]
set sram_corners {SS FF}
foreach name {SIGNOFF_CORNER TIMING_CORNER} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set sram_corners $::env($name)
    break
  }
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
if {"SS" in $sram_corners} {
  set_timing_derate -late [expr {1.05 * 1.623}] -cell_delay $sram_cells
  set_timing_derate -late 1.623 -cell_check $sram_cells
}
if {"FF" in $sram_corners} {
  set_timing_derate -early [expr {0.95 * 0.674}] -cell_delay $sram_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {in_ready out_*}]
set_load 8 [get_ports {ring_out_* scan_out*}]

# CORE_CLK INTERFACES
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {in_valid in_data* in_sop in_eop in_empty* in_action* in_length* in_hash*}]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

set_input_delay {*}$core_outside -max 360 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set east_outputs [get_ports {out_valid out_data* out_sop out_eop out_empty*}]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 360 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# RING_CLK INTERFACES
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_data* ring_in_valid scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_valid scan_in[15]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_data* ring_out_valid scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_valid scan_out[15]}]

# RESETS
set_input_delay {*}$core_outside -max 360 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
# Both reset pins are asynchronous and enter only two-flop synchronizers, in either domain. Each is bounded to one
# period of its own clock, input delay included, in place of a clock check, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Between core_clk and ring_clk only toggles that pass two-flop synchronizers cross, with data held stable
# behind them for several destination cycles. Each path is bounded to one core period so that the data settles
# before the toggle is seen, and hold is not checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
