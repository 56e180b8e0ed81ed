# ECO SWAPS ON THE ROUTED DATABASE
# Makes the Vt swaps that flow/eco.tcl chose (6_eco_swaps.txt: instance, old
# master, new master) on 6_route.odb, in a session without the timer or the
# global router, and checks that every outline, pin and wire stays.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set routed [routed_nets]
set file [open $flow_dir/6_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco apply: $name is [[$inst getMaster] getName], not $old"
  }
  set from [$inst getMaster]
  set to [$db findMaster $new]
  if {$to eq "NULL"} {
    error "eco apply: no master $new"
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] ||
      [pin_shapes $from] ne [pin_shapes $to]} {
    error "eco apply: $old and $new differ in outline or pins"
  }
  $inst swapMaster $to
  incr count
}
close $file
set after [routed_nets]
if {$after != $routed} {
  error "eco apply: $routed nets had wires before the swaps and $after after"
}
puts "eco apply: $count Vt swaps, $after routed nets kept"
write_db $flow_dir/6_eco_setup.odb
