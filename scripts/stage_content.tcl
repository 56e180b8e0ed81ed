# Writes the DEF and the global-route guides of one database, for
# scripts/stage_hashes.sh. The .odb file itself differs between builds whose
# DEF and guides are the same, so it is not hashed.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_OUT).def

set out [open $::env(STAGE_OUT).guides w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
