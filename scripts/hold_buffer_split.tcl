set kind $::env(HOLD_SPLIT_DUMP)
set db_file $::env(HOLD_SPLIT_DB)
set out_file $::env(HOLD_SPLIT_OUT)
if {$kind ni {instances nets}} {
  error "hold buffer split: unknown dump '$kind'"
}

read_db $db_file
set block [ord::get_db_block]
set out [open $out_file.tmp w]
set count 0

# INSTANCES
# One line per instance: name and master.
if {$kind eq "instances"} {
  foreach inst [$block getInsts] {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]"
    incr count
  }
}

# NETS
# One line per signal net: name, type, then every pin as instance, master,
# pin and direction, or as port and direction. Supply nets are left out.
if {$kind eq "nets"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set fields [list NET [$net getName] [$net getSigType]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      lappend fields "I:[$inst getName]|[[$inst getMaster] getName]|[$mterm getName]|[$mterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      lappend fields "B:[$bterm getName]|[$bterm getIoType]"
    }
    puts $out [join $fields "\t"]
    incr count
  }
}

# The closing count lets the reader tell a whole dump from a cut one.
puts $out "END\t$count"
close $out
file rename -force $out_file.tmp $out_file
puts "hold buffer split: $count $kind from $db_file"
