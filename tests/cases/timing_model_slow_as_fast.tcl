set views $::env(VIEWS)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

# SLOW MODEL AS FAST
# Both SS libraries go in as the FF ones, renamed inside as well, so the check
# at FF reads slow arcs. Every clock-to-output arc is then about 200 ps late
# against flat timing at FF, and the check must fail on result_out max.
foreach {slow fast} {wfm_tile_SS wfm_tile_FF wfm_tile_SS_min wfm_tile_FF_min} {
  if {![file isfile $views/$slow.lib]} {
    error "missing model $views/$slow.lib"
  }
  set file [open $views/$slow.lib]
  set text [read $file]
  close $file
  if {![regsub "^library \\($slow\\)" $text "library ($fast)" text]} {
    error "$views/$slow.lib does not start with library ($slow)"
  }
  set file [open $case_dir/$fast.lib w]
  puts -nonewline $file $text
  close $file
  puts "wrote $views/$slow.lib as $case_dir/$fast.lib"
}
