# TIMING REPAIR AFTER THE CLOCK TREES
# Each pass loads one corner, as sign-off does. With both corners in one
# session the divided clocks get the slow corner's latency up to the divider
# at the fast corner too, and hold repair then fixes misses that a one-corner
# analysis does not have.
#
#   REPAIR_PASS=slow   5_1_tree.odb  -> 5_2_slow.odb  design, setup and hold at SS
#   REPAIR_PASS=fast   5_2_slow.odb  -> 5_3_fast.odb  hold at FF
#   REPAIR_PASS=final  5_3_fast.odb  -> 5_cts.odb     setup at SS again, routing rule
source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set pass $::env(REPAIR_PASS)
set passes {
  slow  {SS 5_1_tree.odb 5_2_slow.odb}
  fast  {FF 5_2_slow.odb 5_3_fast.odb}
  final {SS 5_3_fast.odb 5_cts.odb}
}
if {![dict exists $passes $pass]} {
  error "cts repair: unknown pass '$pass'"
}
lassign [dict get $passes $pass] corner input output

read_kit $corner
read_db $flow_dir/$input
set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer $clock_layer_bottom
set_dont_use $dont_use_cells
# The hold buffers of the kit (HB1xp67 to HB4xp67) are barred elsewhere with
# the other fractional drives. They are released for repair, because the
# macro inputs need about 50 ps of hold behind short channel wires.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
# The estimate takes clock nets' wire from the clock layer, and finds them
# from the constraints, so they are read before it as well as after.
read_constraints func
estimate_parasitics -placement
read_constraints func

switch $pass {
  slow {
    repair_electrical func
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  }
  fast {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  }
  final {
    repair_timing -setup -setup_margin 5
  }
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
read_constraints func

if {$pass eq "final"} {
  optimize_mirroring
  check_placement -verbose
  # CLOCK ROUTING RULE
  # Clock nets take double spacing on M5 to M7. Their width stays the
  # default, because the kit's width tables allow only 1, 5, 9 and more times
  # the minimum there, and a double width fails every wire (RECTONLY,
  # WIDTHTABLE). The rule is set after repair, which stops on tree nets that
  # already carry one (ODB-0445).
  # Only the nets above the leaves take it. They are the long ones, and with
  # the rule on every clock net an incremental global route during repair
  # stopped on an edge whose usage had wrapped below zero (GRT-0228).
  create_ndr -name clock_double -spacing {M5:M7 *2}
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
      continue
    }
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
  puts "clock routing rule on $ruled nets"
}

stage_report 5_cts_${pass}
write_db $flow_dir/$output
