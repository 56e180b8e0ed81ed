source [file join [file dirname [info script]] wfm_tile_common.tcl]

# CLK_CORE
create_clock -name clk_core -period 1000 [existing ports clk_core]
set_clock_uncertainty -setup 30 [existing clocks clk_core]
set_clock_uncertainty -hold 8 [existing clocks clk_core]

# CLK_HALF AND CLK_QUARTER
# Both are defined on the bypass mux after the divider register, not on the
# register itself, because the clock tree builder needs a cell to start from.
create_generated_clock -name clk_half -source [existing ports clk_core] -divide_by 2 \
    [existing pins u_clock_reset.u_half_mux.u_mux/Y]
create_generated_clock -name clk_quarter -source [existing ports clk_core] -divide_by 4 \
    [existing pins u_clock_reset.u_quarter_mux.u_mux/Y]
set_clock_uncertainty -setup 60 [existing clocks clk_half]
set_clock_uncertainty -setup 120 [existing clocks clk_quarter]
set_clock_uncertainty -hold 8 [existing clocks clk_half clk_quarter]

# CLK_RING
create_clock -name clk_ring -period 10000 [existing ports clk_ring]
set_clock_uncertainty -setup 300 [existing clocks clk_ring]
set_clock_uncertainty -hold 8 [existing clocks clk_ring]
# The timer keeps the test leg of the ring clock mux open although its select
# is held at 0, and clk_core would then reach the ring registers as a second
# clock. The leg is cut here.
set_disable_timing -from B1 -to Y [existing cells u_clock_reset.u_ring_mux.u_mux]

# MODE
# Functional mode holds the scan enable and the divider and reset bypasses off.
set_case_analysis 0 [existing ports test_mode]
set_case_analysis 0 [existing ports scan_en]

source /opt/signoff/sdc.tcl

# COMMAND PORT
set outside [at_mean_arrival clk_quarter]
set_input_delay {*}$outside -max 1600 [existing ports cmd_valid* cmd_data* cmd_start]
set_input_delay {*}$outside -min 0 [existing ports cmd_valid* cmd_data* cmd_start]
set_output_delay {*}$outside -max 1600 [existing ports cmd_ready*]
set_output_delay {*}$outside -min 0 [existing ports cmd_ready*]

# STREAMS
set outside [at_mean_arrival clk_half]
set_output_delay {*}$outside -max 1000 [existing ports sample_data* sample_valid*]
set_output_delay {*}$outside -min 0 [existing ports sample_data* sample_valid*]

# RESULT BUS AND DIVIDER SYNC
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 550 [existing ports result_in_data* result_in_valid]
set_input_delay {*}$outside -min 0 [existing ports result_in_data* result_in_valid]
set_output_delay {*}$outside -max 550 [existing ports result_out_data* result_out_valid]
set_output_delay {*}$outside -min 0 [existing ports result_out_data* result_out_valid]
set_input_delay {*}$outside -max 500 [existing ports div_sync]
set_input_delay {*}$outside -min 0 [existing ports div_sync]

# RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 [existing ports ring_in_data* ring_in_frame]
set_input_delay {*}$outside -min 0 [existing ports ring_in_data* ring_in_frame]
set_output_delay {*}$outside -max 4000 [existing ports ring_out_data* ring_out_frame]
set_output_delay {*}$outside -min 0 [existing ports ring_out_data* ring_out_frame]

# RESETS
set_input_delay {*}[at_mean_arrival clk_core] 0 [existing ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_ring] 0 [existing ports rst_ring_n]
# Both resets are asserted without a clock and released through a synchronizer
# in every domain, so only their delay to the synchronizers is bounded.
set_max_delay 1000 -ignore_clock_latency -from [existing ports rst_core_n rst_ring_n]
# No hold check applies to an asynchronous assertion.
set_false_path -hold -from [existing ports rst_core_n rst_ring_n]

# RING CROSSING
# clk_ring is asynchronous to clk_core. Requests and acknowledges pass
# two-stage synchronizers and the held data is stable while they settle, so
# the crossing is bounded in delay only.
set_max_delay 1000 -ignore_clock_latency -from [existing clocks clk_ring] -to [existing clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [existing clocks clk_core] -to [existing clocks clk_ring]
# A crossing has no hold relation between its clocks.
set_false_path -hold -from [existing clocks clk_ring] -to [existing clocks clk_core]
set_false_path -hold -from [existing clocks clk_core] -to [existing clocks clk_ring]

# SCAN PORTS
# The scan ports carry no data in this mode. Each chain stays inside one
# clock, so its ports are timed against that clock like any other port:
# chains 0 to 10 on clk_core, 11 to 13 on clk_half, 14 on clk_quarter and 15
# on clk_ring, as the placement stage stitches them.
foreach {clock first last} {clk_core 0 10 clk_half 11 13 clk_quarter 14 14 clk_ring 15 15} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 500 [existing ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [existing ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 500 [existing ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [existing ports "scan_out\[$chain\]"]
    }
}
