proc insert_delay_chain {block net loads count prefix} {
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach load $loads {
    $load disconnect
  }

  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master ${prefix}_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${prefix}_net_$index]
    [$cell findITerm Y] connect $previous
  }

  foreach load $loads {
    $load connect $previous
  }
}

proc open_case {} {
  if {![file exists $::env(CHECK_DB)]} {
    error "missing database $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  return [ord::get_db_block]
}

proc write_case {} {
  file mkdir [file dirname $::env(CASE_DB)]
  write_db $::env(CASE_DB)
}
