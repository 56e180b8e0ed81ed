source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# Setup is judged at the slow corner alone; hold was repaired one corner at a
# time after the trees, and what routing changes is left to the ECO stage.
read_kit SS
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/wfm_tile_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_layer_bottom
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M5 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25
# M2 carries the followpins and the cell pin access, so it is held back more.
set_global_routing_layer_adjustment M2 0.5
pin_access
# The router stops with an error on any overflow left after its iterations.
if {[catch {global_route -congestion_report_file $flow_dir/reports/6_1_congestion.rpt -verbose} message]} {
  write_db $flow_dir/6_1_grt_failed.odb
  error "global route: $message"
}

# REPAIR ON GLOBAL ROUTE
# Setup and hold at the slow corner are repaired on the global route's
# parasitics while either is missed, two rounds at most. Only the nets that
# repair and legalisation change are routed again (incremental global
# route), so that the routes that the repair was judged on stay as they were.
# Hold at the fast corner is left to the ECO stage, in a session of its own.
estimate_parasitics -global_routing
stage_report 6_1_grt_before_repair
for {set round 1} {$round <= 2} {incr round} {
  if {[worst_slack -corner SS -max] >= 0.0 && [worst_slack -corner SS -min] >= 0.0} {
    break
  }
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/6_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  stage_report 6_1_grt_repair_$round
}
check_placement -verbose
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing. It runs all the same, so that a kit that gains rules is seen.
set antenna_nets [check_antennas -report_file $flow_dir/reports/6_1_antennas.rpt]
puts "antennas: $antenna_nets nets over the rules"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
}

estimate_parasitics -global_routing
stage_report 6_1_grt
write_db $flow_dir/6_1_grt.odb

# DETAILED ROUTE
set_thread_count $threads
# The router stops after five iterations, so that a layout that does not
# converge still reaches sign-off, with its markers counted, within the time
# of one rebuild. On this layout an iteration takes 20 to 25 minutes on six
# to eight threads while thousands of markers remain.
set end_iteration 5
detailed_route -output_drc $flow_dir/reports/6_2_route_drc.rpt \
  -drc_report_iter_step 4 -droute_end_iter $end_iteration -verbose 1

set markers 0
if {[file exists $flow_dir/reports/6_2_route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $flow_dir/reports/6_2_route_drc.rpt]]]
}
set report [open $flow_dir/reports/6_2_route.rpt w]
puts $report "detailed route markers: $markers"
close $report
puts "detailed route markers: $markers"

set antenna_nets [check_antennas -report_file $flow_dir/reports/6_2_antennas.rpt]
puts "antennas after detailed route: $antenna_nets nets over the rules"

write_db $flow_dir/6_route.odb
