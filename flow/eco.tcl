# ECO ON THE ROUTED DATABASE
# Two passes, each with one corner loaded, as sign-off times them:
#   ECO_PASS=setup  6_route.odb -> 6_eco_setup.odb  setup, then hold, at SS
#   ECO_PASS=hold   6_eco_setup.odb -> 6_eco.odb   hold at FF
# A pass with nothing to repair passes its database on unchanged.
source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set pass $::env(ECO_PASS)
set passes {
  setup {SS {max min} 6_route.odb 6_eco_setup.odb}
  hold  {FF min 6_eco_setup.odb 6_eco.odb}
}
if {![dict exists $passes $pass]} {
  error "eco: unknown pass '$pass'"
}
lassign [dict get $passes $pass] corner sides input output

read_kit $corner
read_db $flow_dir/$input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/wfm_tile_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco_$pass.spef
read_spef -corner $corner $flow_dir/6_eco_$pass.spef
stage_report 6_eco_${pass}_before

set missed 0
foreach check $sides {
  if {[worst_slack -corner $corner -$check] < 0.0} {
    set missed 1
  }
}
if {!$missed} {
  puts "eco $pass: no violation at $corner, the database passes on unchanged"
  file copy -force $flow_dir/$input $flow_dir/$output
  exit
}

# REPAIR
# Cells are recorded with their place and master, so that every net on a
# new, moved or resized cell loses its wires and is routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The clock nets lose their routing rule first, because the incremental
# global route stops on them otherwise (GRT-0228). Their wires stay as
# routed, at double spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
if {$pass eq "setup"} {
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
} else {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

set_thread_count $threads
# The router's iterations are bounded, as in the routing stage: two here,
# enough to connect the touched nets.
detailed_route -output_drc $flow_dir/reports/6_eco_${pass}_drc.rpt -droute_end_iter 2 -verbose 1
set markers 0
if {[file exists $flow_dir/reports/6_eco_${pass}_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $flow_dir/reports/6_eco_${pass}_drc.rpt]]]
}
puts "eco $pass: detailed route markers: $markers"

write_db $flow_dir/$output
