# ROUTING
# Global route and its repair run one corner and mode a session, as sign-off
# times them, and detailed routing starts once all of them are met:
#
#   ROUTE_PASS=global      5_cts.odb         -> 6_1_1_slow.odb   route; design, setup and hold at SS
#   ROUTE_PASS=fast        6_1_1_slow.odb    -> 6_1_2_fast.odb   hold at FF
#   ROUTE_PASS=shift_fast  6_1_2_fast.odb    -> 6_1_3_shift.odb  hold in mode shift at FF
#   ROUTE_PASS=shift_slow  6_1_3_shift.odb   -> 6_1_4_shift.odb  hold in mode shift at SS
#   ROUTE_PASS=slow_final  6_1_4_shift.odb   -> 6_1_5_slow.odb   setup at SS again
#   ROUTE_PASS=fast_final  6_1_5_slow.odb    -> 6_1_grt.odb      hold at FF again, antennas
#   ROUTE_PASS=detail      6_1_grt.odb       -> 6_route.odb      detailed route
#
# The global routes are kept in each database, so a later pass estimates its
# parasitics from them and reroutes only the nets that its repair changes.
source flow/settings.tcl
source flow/shift_gates.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set pass $::env(ROUTE_PASS)
set passes {
  global     {SS func  5_cts.odb      6_1_1_slow.odb}
  fast       {FF func  6_1_1_slow.odb 6_1_2_fast.odb}
  shift_fast {FF shift 6_1_2_fast.odb 6_1_3_shift.odb}
  shift_slow {SS shift 6_1_3_shift.odb 6_1_4_shift.odb}
  slow_final {SS func  6_1_4_shift.odb 6_1_5_slow.odb}
  fast_final {FF func  6_1_5_slow.odb 6_1_grt.odb}
  detail     {SS func  6_1_grt.odb    6_route.odb}
}
if {![dict exists $passes $pass]} {
  error "route: unknown pass '$pass'"
}
lassign [dict get $passes $pass] corner mode input output

read_kit $corner
read_db $flow_dir/$input
source $rc_script
set_wire_rc -clock -layer $clock_layer_bottom
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
# The router and the parasitic estimate find the clock nets from the
# constraints, so they are read before either, and again once the estimate
# is in place.
read_mode $mode

# CLOCK LAYERS
# The clock nets that drive no register (the tree's spine, trunk and tap
# nets) are given M5 to M7. A full global route keeps them there. An
# incremental route that rips up many nets does not: in run R30 the one that
# followed the first electrical repair rerouted about 20,000 nets and put
# 92 um of the clk_core spine feed on M4, and the latest clk_core sink missed
# its insertion target by 1.6 ps. The FIFO slot clock nets, from a clock gate
# to its leaf buffers, take M4 in the full route as well. This lists the
# clock nets without a register load that have a global route guide longer
# than two routing cells below the clock layers (a pin's via stack is one).
proc clock_nets_below_layers {} {
  set block [ord::get_db_block]
  set bottom [[[ord::get_db_tech] findLayer $::clock_layer_bottom] getRoutingLevel]
  set limit [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < $bottom && max([$box dx], [$box dy]) > $limit} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# One repair step: the nets that repair and legalisation change are routed
# again (incremental global route), so that the other routes, which the
# repair was judged on, stay as they were. Should that route move a clock net
# below the clock layers, all nets are routed again.
proc repair_step {mode name body} {
  set below [clock_nets_below_layers]
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental -congestion_report_file $::flow_dir/reports/6_1_congestion_$name.rpt
  set moved {}
  foreach net [clock_nets_below_layers] {
    if {$net ni $below} {
      lappend moved $net
    }
  }
  if {[llength $moved]} {
    puts "route: the incremental route of $name put [llength $moved] clock nets below $::clock_layer_bottom ([join $moved {, }]); all nets are routed again"
    global_route -congestion_report_file $::flow_dir/reports/6_1_congestion_${name}_full.rpt
  }
  estimate_parasitics -global_routing
  read_mode $mode
  stage_report 6_1_$name
}

switch $pass {
  global {
    # GLOBAL ROUTE
    # Signals use M2 to M7 and clocks M5 to M7. M8 and M9 carry the supply alone.
    set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25
    # M2 carries the followpins and the cell pin access, so it is held back more.
    set_global_routing_layer_adjustment M2 0.5
    pin_access
    # The router stops with an error on any overflow left after its iterations.
    if {[catch {global_route -congestion_report_file $flow_dir/reports/6_1_congestion.rpt -verbose} message]} {
      write_db $flow_dir/6_1_grt_failed.odb
      error "global route: $message"
    }
    estimate_parasitics -global_routing
    read_mode $mode
    stage_report 6_1_grt_before_repair

    # REPAIR AT SS
    # Electrical repair runs once on the routes, and all nets are then routed
    # again, since it changes about a hundred nets and an incremental route
    # of them rips up many more (see CLOCK LAYERS). Setup and hold are then
    # repaired while either is missed, two rounds at most.
    repair_electrical $mode
    detailed_placement
    if {[catch {global_route -congestion_report_file $flow_dir/reports/6_1_congestion_slow_design.rpt} message]} {
      write_db $flow_dir/6_1_grt_failed.odb
      error "global route after electrical repair: $message"
    }
    estimate_parasitics -global_routing
    read_mode $mode
    stage_report 6_1_slow_design
    for {set round 1} {$round <= 2} {incr round} {
      if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} {
        break
      }
      repair_step $mode slow_$round {
        repair_timing -setup -setup_margin 10
        repair_timing -hold -hold_margin 10 -max_buffer_percent 5
      }
    }
  }
  fast - shift_fast - shift_slow {
    # HOLD REPAIR
    # The fast corner and mode shift get hold repair on the global routes. At
    # the fast corner the routed clock nets moved hold by up to 50 ps from
    # the tree's estimate (run R16), and mode shift times the ring data and
    # the reset synchronizers, which func leaves to their crossings.
    estimate_parasitics -global_routing
    read_mode $mode
    stage_report 6_1_${pass}_before
    set margin [expr {$corner eq "FF" ? 10 : 5}]
    if {[worst_slack -min] < $margin} {
      repair_step $mode $pass {
        repair_timing -hold -hold_margin $::margin -max_buffer_percent 10
      }
    }
  }
  slow_final {
    # SETUP AT SS
    # The hold buffers of the earlier passes can lengthen a slow-corner path,
    # most of all at the SRAM address pins, whose hold time is the same at
    # every corner. Setup repair keeps every buffer here: in a trial it
    # removed 122 hold buffers that the fast corner needs.
    # Electrical repair runs again after the first pass's setup rounds. In run
    # R22, 28 nets behind the bank read-data registers left the first pass up
    # to 43 ps over the slew limit at SS and reached sign-off 79 ps over, and
    # electrical repair on that pass's database mended all of them with 51
    # buffers.
    estimate_parasitics -global_routing
    read_mode $mode
    stage_report 6_1_slow_final_before
    repair_step $mode slow_final {
      repair_electrical $::mode
      repair_timing -setup -setup_margin 10 -skip_buffer_removal
      repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    }
  }
  fast_final {
    # HOLD AT FF
    # Only what setup repair undid at the fast corner is repaired, with a
    # small margin for detailed routing (6 ps of hold at SS in run R16), so
    # that the slow corner loses as little as it can.
    estimate_parasitics -global_routing
    read_mode $mode
    stage_report 6_1_fast_final_before
    if {[worst_slack -min] < 0.0} {
      repair_step $mode fast_final {
        repair_timing -hold -hold_margin 5 -max_buffer_percent 2
      }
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
    read_mode $mode
    stage_report 6_1_grt
  }
  detail {
    # DETAILED ROUTE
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
  }
}

write_db $flow_dir/$output
