source [file join [file dirname [info script]] edit_database.tcl]
set block [open_case]

# LATE RING REGISTER
# The register behind ring_out_frame gets six delay cells ahead of its clock
# pin, about 400 ps at SS. clk_ring has no crossing or insertion target, so
# only the skew check may fail, on clk_ring in func and scan_clk in shift.
set register ""
foreach inst [$block getInsts] {
  if {[string match ring_out_frame* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no register drives ring_out_frame"
}
set clock_pin [$register findITerm CLK]
insert_delay_chain $block [$clock_pin getNet] [list $clock_pin] 6 case_late_ring
puts "delayed the clock of [$register getName]"
write_case
