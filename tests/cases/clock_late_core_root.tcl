source [file join [file dirname [info script]] edit_database.tcl]
set block [open_case]

# LATE CORE ROOT
# Six delay cells go between the clk_core pin and everything it drives, so
# every tree starts about 400 ps later at SS. Skew and crossing spread stay as
# they were, and the insertion check must fail on all three synchronous
# clocks.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  error "no port clk_core"
}
set root [$port getNet]
set loads [$root getITerms]
insert_delay_chain $block $root $loads 6 case_late_root
puts "delayed clk_core ahead of [llength $loads] loads"
write_case
