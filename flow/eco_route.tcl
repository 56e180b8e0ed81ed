# ECO ROUTE
# Passes on the routed database, each with one corner and one mode loaded and
# the parasitics that flow/eco.tcl extracted. None extracts, so the router's
# patches stay. A session reads one mode only: after an edit, reading the
# other mode's constraints stopped the timer with a crash.
# First round, on the parasitics of the routed database:
#   ECO_ROUTE_PASS=legs         6_eco_setup.odb      -> 6_eco_legs.odb        the clock muxes' test
#                               legs balanced at SS in shift (flow/eco_legs.tcl)
#   ECO_ROUTE_PASS=hold         6_eco_legs.odb       -> 6_eco_hold_func.odb   hold at FF in func
#   ECO_ROUTE_PASS=hold_shift   6_eco_hold_func.odb  -> 6_eco_hold.odb        hold at FF in shift
#   ECO_ROUTE_PASS=route        6_eco_hold.odb       -> 6_eco_routed.odb      electrical repair at SS,
#                               then every changed net and every net of the router's
#                               markers routed again
#   ECO_ROUTE_PASS=markers      6_eco_routed.odb     -> 6_eco_first.odb       the nets of the markers
#                               left routed again, in a session of their own
# Second round, on the parasitics extracted again from the first round's
# routes (ECO_PASS=second of flow/eco.tcl). The first round judges its new
# nets on estimates, and routing them moves their neighbours: in run R25 three
# long-wire buffers that the first round's electrical repair had judged on
# estimates drove 393 ps of slew once routed. The second round repairs what
# is left on routed parasitics, with the same margins, and routes only the
# nets that it changes. (A hold margin of 10 ps here took 392 more hold
# buffers on R25's database, for misses that the first round's margin of
# 5 ps already covers: the flow read func hold at FF +5.0 ps on its routes
# and sign-off +4.8.)
#   ECO_ROUTE_PASS=hold2        6_eco_first.odb      -> 6_eco2_hold_func.odb
#   ECO_ROUTE_PASS=hold_shift2  6_eco2_hold_func.odb -> 6_eco2_hold.odb
#   ECO_ROUTE_PASS=route2       6_eco2_hold.odb      -> 6_eco2_routed.odb
#   ECO_ROUTE_PASS=markers2     6_eco2_routed.odb    -> 6_eco.odb
# The global router runs incrementally around each repair, so that every new
# net gets guides for the detailed router. Only new and resized cells move in
# legalization, and the nets that keep their wires are not routed again.
source flow/settings.tcl
source flow/shift_gates.tcl
source flow/eco_legs.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set pass $::env(ECO_ROUTE_PASS)
# pass: corner, mode, input, parasitics, output, the router report whose
# markers are routed again, and the hold margin in ps.
set passes {
  legs        {SS shift 6_eco_setup.odb      6_eco_setup.spef  6_eco_legs.odb       {}                    {}}
  hold        {FF func  6_eco_legs.odb       6_eco_hold.spef   6_eco_hold_func.odb  {}                    5}
  hold_shift  {FF shift 6_eco_hold_func.odb  6_eco_hold.spef   6_eco_hold.odb       {}                    5}
  route       {SS func  6_eco_hold.odb       6_eco_setup.spef  6_eco_routed.odb     6_2_route_drc.rpt     {}}
  markers     {SS func  6_eco_routed.odb     {}                6_eco_first.odb      6_eco_route_drc.rpt   {}}
  hold2       {FF func  6_eco_first.odb      6_eco_second.spef 6_eco2_hold_func.odb {}                    5}
  hold_shift2 {FF shift 6_eco2_hold_func.odb 6_eco_second.spef 6_eco2_hold.odb      {}                    5}
  route2      {SS func  6_eco2_hold.odb      6_eco_second.spef 6_eco2_routed.odb    6_eco_markers_drc.rpt {}}
  markers2    {SS func  6_eco2_routed.odb    {}                6_eco.odb            6_eco_route2_drc.rpt  {}}
}
if {![dict exists $passes $pass]} {
  error "eco route: unknown pass '$pass'"
}
lassign [dict get $passes $pass] corner mode input parasitics output marker_source hold_margin
set kind [string trimright $pass 2]

read_kit $corner
read_db $flow_dir/$input
set block [ord::get_db_block]
source $rc_script
if {$kind ne "markers"} {
  read_spef -corner $corner $flow_dir/$parasitics
  read_mode $mode
}
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set report [open $flow_dir/reports/6_eco_route_$pass.rpt w]
proc note {text} {
  puts $::report $text
  puts "eco route $::pass: $text"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set leg_nets {}
if {$kind ne "markers"} {
  global_route -start_incremental
  if {$kind eq "legs"} {
    set leg_nets [balance_test_legs]
  } elseif {$kind eq "route"} {
    note [format "setup in func at SS before electrical repair %.1f ps" [worst_slack -max]]
    report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/6_eco_${pass}_electrical_before.rpt
    # The hold buffers are kept out of electrical repair. With them free, the
    # repair drove a 75 um result-bus wire from an HB1xp67 (wire21763), which
    # read 365 ps of slew once routed (run R26).
    set hold_buffers [get_lib_cells HB*xp67_ASAP7_75t_*]
    set_dont_use $hold_buffers
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 20 -cap_margin 10
    unset_dont_use $hold_buffers
    read_mode $mode
    report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/6_eco_${pass}_electrical_after.rpt
    note [format "setup in func at SS after electrical repair %.1f ps" [worst_slack -max]]
  } else {
    note [format "hold in %s at FF before %.1f ps" $mode [worst_slack -min]]
    repair_timing -hold -hold_margin $hold_margin
    note [format "hold in %s at FF after %.1f ps (margin %d ps)" $mode [worst_slack -min] $hold_margin]
  }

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
  global_route -end_incremental
  note "$moving cells new or resized, [llength [$block getInsts]] instances"
}

# Markers of a router report, and the signal nets they name.
proc marker_nets {path} {
  set markers [open $path]
  set count 0
  set names {}
  while {[gets $markers line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco route: marker net $name not found"
      }
      if {![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  close $markers
  return [list $count [lsort -unique $names]]
}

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
foreach name $leg_nets {
  dict set nets $name legs
}

# In the route pass, every net left without wires by the hold passes and every
# signal net named in a marker of the router's last iteration.
if {$kind eq "route"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] hold
    }
  }
  lassign [marker_nets $flow_dir/reports/$marker_source] marker_count marker_list
  foreach name $marker_list {
    dict set nets $name marker
  }
  note "$marker_count router markers before"
}
# The markers pass routes again every signal net of the markers that the
# route pass left. The router changes only nets without wires, so a marker
# between a rerouted net and one that kept its wires stays through all its
# iterations: 240 markers after ten in a build of 483134d, and the same 240
# when the marker nets were routed again in the same session. From a new
# session the same nets routed clean.
# With no markers left, the route pass's report stands for this pass's, so
# that the next round reads the markers of the database that it starts from.
if {$kind eq "markers"} {
  lassign [marker_nets $flow_dir/reports/$marker_source] marker_count marker_list
  foreach name $marker_list {
    dict set nets $name marker
  }
  note "$marker_count router markers before"
  if {!$marker_count} {
    file copy -force $flow_dir/reports/$marker_source $flow_dir/reports/6_eco_${pass}_drc.rpt
    close $report
    write_db $flow_dir/$output
    exit
  }
}
note "[dict size $nets] nets to route again"

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unguided 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  destroy_wire $net
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco route: $unguided nets to route have no guides"
}
if {$kind in {legs hold hold_shift}} {
  close $report
  write_db $flow_dir/$output
  exit
}

# DETAILED ROUTE
# The router can stop on a pin without an access point on a net that was
# not touched (DRT-1231). That net's wires go too, and routing starts again.
set drc $flow_dir/reports/6_eco_${pass}_drc.rpt
set attempts 0
while 1 {
  incr attempts
  # The error names no pin, so the router's messages are kept in a file.
  set messages $flow_dir/reports/6_eco_${pass}_attempt_$attempts.txt
  utl::teeFileBegin $messages
  set failed [catch {detailed_route -output_drc $drc -droute_end_iter 8 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $messages]
  set text [read $file]
  close $file
  if {$attempts >= 8 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text whole inst_name term]} {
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
set left [lindex [marker_nets $drc] 0]

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
note "$left router markers left, $open signal nets without wires"
close $report
if {$open > 0} {
  error "eco route: $open signal nets have no wires"
}

write_db $flow_dir/$output
