# FINAL REPORT
# Timing of the final database on its extracted parasitics, one corner a
# session (REPORT_CORNER), as sign-off times it. The figures are the flow's
# own; sign-off extracts and times the layout afresh.
source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
set corner $::env(REPORT_CORNER)

read_kit $corner
read_db $flow_dir/6_final.odb
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final_$corner.spef
read_spef -corner $corner $flow_dir/6_final_$corner.spef
read_constraints func
stage_report 6_final_$corner
