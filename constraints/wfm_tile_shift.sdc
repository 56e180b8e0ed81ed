source [file join [file dirname [info script]] wfm_tile_common.tcl]

# SCAN_CLK
# In shift the bypass muxes feed clk_core to every tree, so one clock reaches
# every register, the divided and ring domains included.
create_clock -name scan_clk -period 10000 [existing ports clk_core]
set_clock_uncertainty -setup 300 [existing clocks scan_clk]
set_clock_uncertainty -hold 8 [existing clocks scan_clk]

# MODE
# Shift mode selects the test leg of every clock mux and reset bypass, and the
# scan path of every scan flop.
set_case_analysis 1 [existing ports test_mode]
set_case_analysis 1 [existing ports scan_en]
# clk_ring feeds only the functional leg of the ring clock mux, which is off in
# shift, and the tester holds it low.
set_case_analysis 0 [existing ports clk_ring]
# The tester holds both resets released for the whole shift (interface
# specification, section Resets), so no reset edge is timed in this mode.
set_case_analysis 1 [existing ports rst_core_n rst_ring_n]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and samples every port on scan_clk and keeps 40 % of the
# period outside the tile each way.
set outside [at_mean_arrival scan_clk]
set tester_inputs [existing ports scan_in* div_sync cmd_valid* cmd_data* cmd_start \
    result_in_data* result_in_valid ring_in_data* ring_in_frame]
set tester_outputs [existing ports scan_out* cmd_ready* sample_data* sample_valid* result_out_data* \
    result_out_valid ring_out_data* ring_out_frame]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
