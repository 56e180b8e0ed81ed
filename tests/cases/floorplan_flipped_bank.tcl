set source_dir $::env(FLOW_DIR)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir
foreach stage {2_floorplan 4_1_global} {
  file copy -force $source_dir/$stage.odb $case_dir/$stage.odb
}
file delete $case_dir/lib
file link -symbolic $case_dir/lib [file normalize $source_dir/lib]

# MIRRORED BANK
# The first bank in R0 is mirrored in place, so its pins face the back of its
# neighbour. scripts/check_floorplan.tcl must fail on this copy at
# macro_pins_to_channel.
read_db $source_dir/4_place.odb
set block [ord::get_db_block]
set flipped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  error "no bank in R0 to flip"
}
set location [$flipped getLocation]
$flipped setPlacementStatus PLACED
$flipped setOrient MY
$flipped setLocation {*}$location
$flipped setPlacementStatus FIRM
puts "mirrored [$flipped getName] to MY at $location"
write_db $case_dir/4_place.odb
