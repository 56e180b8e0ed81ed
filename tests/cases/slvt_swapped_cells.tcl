source [file join [file dirname [info script]] edit_database.tcl]
set block [open_case]

# SLVT SWAP
# Every second logic cell that has an SLVT twin is swapped to it, which puts
# the share near half and must fail the SLVT check.
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name] ||
      [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr index] % 2} {
    continue
  }
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_case
