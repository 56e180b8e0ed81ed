source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit SS
read_db $flow_dir/6_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# LATE CLOCK BRANCHES IN SLVT
# The clock cells that flow/clock_late.tcl chose take their SLVT twin, which
# has the same outline and pins, so every wire stays.
set file [open $flow_dir/6_clock_late_swaps.txt]
set late_swaps 0
while {[gets $file line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "finish: $name is not a $from"
  }
  $inst swapMaster [$db findMaster $to]
  incr late_swaps
}
close $file
puts "finish: $late_swaps clock cells on late branches swapped to SLVT"

# FILL
# Every row gap takes a plain filler of each Vt flavour, because the filler
# placer matches each gap's neighbours by implant and stops on a flavour that
# has no filler (DPL-0050). Decap cells are left out after routing, because
# their M1 can break spacing to routed wires.
set fillers {}
foreach cell $fill_cells {
  if {[string match FILLER* $cell]} {
    foreach tag {L R SL} {
      lappend fillers [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $cell]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# NAMES
# A net that bears the name of an instance (the SRAM clock buffers and their
# nets share one name) stops every Verilog reader of the netlist, so such a
# net is renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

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
