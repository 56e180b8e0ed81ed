source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit {SS FF}
read_db $flow_dir/6_route.odb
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
write_spef $flow_dir/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/6_route.spef
}
stage_report 6_eco_before

set violations 0
foreach corner {SS FF} {
  foreach side {max min} {
    if {[worst_slack -corner $corner -$side] < 0.0} {
      incr violations
    }
  }
}
if {$violations == 0} {
  puts "eco: no setup or hold violation left, the routed database passes on unchanged"
  file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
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
# routed, at double width and spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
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
detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $flow_dir/reports/6_eco_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $flow_dir/reports/6_eco_drc.rpt]]]
}
puts "eco: detailed route markers: $markers"

write_db $flow_dir/6_eco.odb
