# ECO ROUTE
# 6_eco_setup.odb -> 6_eco_route.odb, at SS with the parasitics that the
# setup pass extracted. Electrical repair runs on the routed database, and
# the nets it changes are routed again, with the nets of the router's
# markers. The session extracts nothing, so the router's patches stay.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit SS
read_db $flow_dir/6_eco_setup.odb
set block [ord::get_db_block]
source $rc_script
read_spef -corner SS $flow_dir/6_eco_setup.spef
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set report [open $flow_dir/reports/6_eco_route.rpt w]
proc note {text} {
  puts $::report $text
  puts "eco route: $text"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ELECTRICAL REPAIR
# The slew and load limits of sign-off, on the routed wires. Only new and
# resized cells move in legalization.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
read_constraints func

set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr moving
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
note "$moving cells new or resized, [llength [$block getInsts]] instances"

# NETS TO ROUTE AGAIN
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] repair
    }
  }
}

# Every signal net named in a marker of the router's last iteration.
set markers [open $flow_dir/reports/6_2_route_drc.rpt]
set marker_count 0
while {[gets $markers line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
  foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco route: marker net $name not found"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] marker
    }
  }
}
close $markers
note "$marker_count router markers before, [dict size $nets] nets to route again"

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $nets] {
  destroy_wire [$block findNet $name]
}

# DETAILED ROUTE
# The router can stop on a pin without an access point on a net that was
# not touched (DRT-1231). That net's wires go too, and routing starts again.
set attempts 0
while 1 {
  incr attempts
  # The error names no pin, so the router's messages are kept in a file.
  set messages $flow_dir/reports/6_eco_route_attempt_$attempts.txt
  utl::teeFileBegin $messages
  set failed [catch {detailed_route -output_drc $flow_dir/reports/6_eco_route_drc.rpt -droute_end_iter 10 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $messages]
  set text [read $file]
  close $file
  if {$attempts >= 5 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text whole inst_name term]} {
    error "eco route: detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: no instance $inst_name after DRT-1231"
  }
  set net [[$inst findITerm $term] getNet]
  note "no access point on $inst_name/$term, net [$net getName] routed again"
  destroy_wire $net
}

set left 0
if {[file exists $flow_dir/reports/6_eco_route_drc.rpt]} {
  set left [llength [regexp -all -inline {violation type} [exec cat $flow_dir/reports/6_eco_route_drc.rpt]]]
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
note "$left router markers after, $open signal nets without wires"
close $report
if {$open > 0} {
  error "eco route: $open signal nets have no wires"
}

write_db $flow_dir/6_eco_route.odb
