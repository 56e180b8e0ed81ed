source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit {SS FF}
read_db $flow_dir/6_eco.odb
set block [ord::get_db_block]

# FILL
# Every row gap takes a plain filler. Decap cells are left out after routing,
# because their M1 can break spacing to routed wires.
set fillers {}
foreach cell $fill_cells {
  if {[string match FILLER* $cell]} {
    lappend fillers $cell
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || $master eq $tap_cell} {
    lappend removed $master
  }
}
write_verilog -remove_cells [lsort -unique $removed] $flow_dir/6_final.v

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
read_sdc constraints/wfm_tile_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
stage_report 6_final
