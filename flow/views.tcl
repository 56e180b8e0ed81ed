# HAND-OFF VIEWS
# One session a corner or mode (VIEW_PASS), so that each timing model and SPEF
# carries the delays of its own corner:
#   SS     abstract LEF (keep-outs by flow/abstract_keepouts.py), SPEF, max and min Liberty models and the func SDC
#   FF     SPEF, max and min Liberty models
#   shift  the shift SDC, on the SS parasitics
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
file mkdir $views

set pass $::env(VIEW_PASS)
set corner [expr {$pass eq "FF" ? "FF" : "SS"}]
read_kit $corner
read_db $flow_dir/6_final.odb

# ABSTRACT
# Written ahead of extraction, which drops the router's patches in memory.
# OpenROAD blocks every occupied layer over the whole outline;
# flow/abstract_keepouts.py then opens M8 on the supply straps and M9 beside
# them (integration notes, section Keep-outs).
if {$pass eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/7_abstract_bloated.lef
  puts [exec python3 flow/abstract_keepouts.py $flow_dir/7_abstract_bloated.lef $views/wfm_tile.lef]
}

# PARASITICS
source $rc_script
if {$pass ne "shift"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/wfm_tile_$corner.spef
}
read_spef -corner $corner $views/wfm_tile_$corner.spef
set ::clock_tree_built 1

# TIMING MODEL
# The models are measured on the func SDC without the ports' driving cell,
# which would count into every arc, so that the chip times its own drivers
# once. flow/timing_model.tcl writes them, because write_timing_model leaves
# out the ports on the divided clocks and the derates and gives one
# clock-to-output table for max and min.
if {$pass ne "shift"} {
  set ::timing_model 1
  read_sdc constraints/wfm_tile_func.sdc
  set_propagated_clock [all_clocks]
  source flow/timing_model.tcl
  unset ::timing_model
}

# CONSTRAINTS
# Each mode's SDC is written out resolved, with every port budget's reference
# register named, so that it needs none of the project's Tcl.
if {$pass ne "FF"} {
  set mode [expr {$pass eq "shift" ? "shift" : "func"}]
  read_sdc constraints/wfm_tile_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/wfm_tile_$mode.sdc
  # write_sdc gives times in ps and loads in fF, the kit's units, and names
  # neither, so the file states them.
  set file [open $views/wfm_tile_$mode.sdc]
  set text [read $file]
  close $file
  set file [open $views/wfm_tile_$mode.sdc w]
  puts -nonewline $file "set_units -time ps -capacitance fF\n$text"
  close $file
}
