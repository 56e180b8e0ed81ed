set views $::env(VIEWS)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

# MAX LIBRARY AS MIN
# The SS max library goes in as the min one, renamed inside, so the earliest
# outputs read as the latest, as with one table for both. Every earliest
# output is then about 70 ps late against flat timing at SS, and the check
# must fail on result_out min.
if {![file isfile $views/wfm_tile_SS.lib]} {
  error "missing model $views/wfm_tile_SS.lib"
}
set file [open $views/wfm_tile_SS.lib]
set text [read $file]
close $file
if {![regsub {^library \(wfm_tile_SS\)} $text {library (wfm_tile_SS_min)} text]} {
  error "$views/wfm_tile_SS.lib does not start with library (wfm_tile_SS)"
}
set file [open $case_dir/wfm_tile_SS_min.lib w]
puts -nonewline $file $text
close $file
puts "wrote $views/wfm_tile_SS.lib as $case_dir/wfm_tile_SS_min.lib"
