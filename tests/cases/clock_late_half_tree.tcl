source [file join [file dirname [info script]] edit_database.tcl]
set block [open_case]

# LATE HALF TREE
# Three delay cells after the clk_half mux shift the whole clk_half tree by
# about 200 ps at SS against clk_core. Skew inside clk_half is unchanged, and
# the crossing check must fail between clk_core and clk_half.
set mux [$block findInst u_clock_reset.u_half_mux.u_mux]
if {$mux eq "NULL"} {
  error "no clk_half mux"
}
set output [$mux findITerm Y]
set loads {}
foreach iterm [[$output getNet] getITerms] {
  if {$iterm ne $output} {
    lappend loads $iterm
  }
}
insert_delay_chain $block [$output getNet] $loads 3 case_late_half
puts "delayed clk_half ahead of [llength $loads] loads"
write_case
