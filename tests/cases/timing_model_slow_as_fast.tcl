set views $::env(VIEWS)
set case_dir $::env(CASE_DIR)
if {![file isfile $views/wfm_tile_SS.lib]} {
  error "missing model $views/wfm_tile_SS.lib"
}
file mkdir $case_dir

# SLOW MODEL AS FAST
# The SS model goes in as the FF one, renamed inside as well, so the check at
# FF reads slow arcs. Every clock-to-output arc is then about 200 ps late
# against flat timing at FF, and the check must fail on result_out max.
set file [open $views/wfm_tile_SS.lib]
set text [read $file]
close $file
if {![regsub {^library \(wfm_tile_SS\)} $text {library (wfm_tile_FF)} text]} {
  error "$views/wfm_tile_SS.lib does not start with library (wfm_tile_SS)"
}
set file [open $case_dir/wfm_tile_FF.lib w]
puts -nonewline $file $text
close $file
puts "wrote the SS model as $case_dir/wfm_tile_FF.lib"
