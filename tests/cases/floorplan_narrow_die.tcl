set source_dir $::env(FLOW_DIR)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir
foreach stage {4_1_global 4_place} {
  file copy -force $source_dir/$stage.odb $case_dir/$stage.odb
}
file delete $case_dir/lib
file link -symbolic $case_dir/lib [file normalize $source_dir/lib]

# NARROWED DIE
# The floorplan's die is cut to 195 um wide from the east, below the 200 um
# floor. scripts/check_floorplan.tcl must fail on this copy at die_width.
read_db $source_dir/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {195 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
write_db $case_dir/2_floorplan.odb
