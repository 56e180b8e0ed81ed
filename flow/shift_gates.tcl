# CLOCK GATES IN MODE SHIFT
# Read after flow/settings.tcl by the stages that time mode shift (routing and
# the ECO). In shift, scan_en holds the test enable (SE) of every clock gate at
# 1, and OpenSTA then passes no rising edge through the gate, so the registers
# behind the gates (the FIFO slots) would have no clock in this mode and their
# paths would be left untimed; sign-off times them. The test enables are held
# at 0 instead, which leaves the same clock arcs through the gates, as the
# project's clock check does. On the finished database of run R25 the flow's
# shift hold at FF read +4.8 ps without this and -1.7 ps with it, which is the
# figure that sign-off gave.
proc read_mode {mode} {
  read_constraints $mode
  if {$mode eq "shift"} {
    set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*" *] -filter "name==SE"]
    if {![llength $enables]} {
      error "shift: no clock gate test enable found"
    }
    set_case_analysis 0 $enables
  }
}
