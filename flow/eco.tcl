# ECO ON THE ROUTED DATABASE
# Passes, each with one corner loaded, as sign-off times them:
#   ECO_PASS=setup        6_route.odb -> 6_eco_swaps.txt, SS parasitics  Vt swaps chosen
#   flow/eco_apply.tcl    6_route.odb -> 6_eco_setup.odb  the swaps made
#   ECO_PASS=hold         6_eco_setup.odb -> FF parasitics  hold at FF reported
#   flow/eco_route.tcl    6_eco_setup.odb -> 6_eco_first.odb  hold and electrical repair,
#                         changed and marker nets routed again (first round)
#   ECO_PASS=second       6_eco_first.odb -> parasitics of the first round's routes,
#                         hold at FF reported
#   flow/eco_route.tcl    6_eco_first.odb -> 6_eco.odb  the same repairs again (second round)
#
# Swapping a cell between the kit's LVT, RVT and SLVT flavours keeps its
# outline and pins, so the swaps keep every wire. A session that extracts
# parasitics drops the router's patches from the database in memory, so the
# passes here write parasitics and reports only, and the edits are made in
# sessions that read them.
source flow/settings.tcl
source flow/report.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

set pass $::env(ECO_PASS)
set passes {
  setup {SS 6_route.odb 6_eco_setup.odb}
  hold   {FF 6_eco_setup.odb {}}
  second {FF 6_eco_first.odb {}}
}
if {![dict exists $passes $pass]} {
  error "eco: unknown pass '$pass'"
}
lassign [dict get $passes $pass] corner input output

read_kit $corner
read_db $flow_dir/$input
set block [ord::get_db_block]
set db [ord::get_db]
source $rc_script
set_dont_use $dont_use_cells

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco_$pass.spef
read_spef -corner $corner $flow_dir/6_eco_$pass.spef
read_constraints func
stage_report 6_eco_${pass}_before

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# SWAPS
# The slow pass chooses Vt swaps with the timer and writes them to
# 6_eco_swaps.txt; flow/eco_apply.tcl then makes them on the routed database
# in a session without the global router. With the router's routes loaded,
# a master swap either stops the session (a crash in its database callback)
# or, in incremental mode, drops the wires of the nets it touches (3 of
# 55,772 in run R14).
if {$pass eq "setup"} {
  set swaps [open $flow_dir/6_eco_swaps.txt w]
  if {[worst_slack -corner $corner -max] < 0.0} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -sequence vt_swap
    # The swap sequence also trades a cell for an equivalent of another
    # family (a hold buffer HB4xp67 for a BUFx4), whose pins differ, so
    # that change would need new wires. Such swaps are undone here.
    set undone 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        error "eco: $name is new; the ECO must change no wire"
      }
      set master [$inst getMaster]
      if {[$master getName] eq [dict get $before $name]} {
        continue
      }
      set old [$db findMaster [dict get $before $name]]
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
          [pin_shapes $old] ne [pin_shapes $master]} {
        $inst swapMaster $old
        incr undone
        continue
      }
      puts $swaps [list $name [$old getName] [$master getName]]
    }
    puts "eco setup: $undone swaps to another footprint undone"
    stage_report 6_eco_${pass}_after
  }
  close $swaps
}

set side [expr {$pass eq "setup" ? "max" : "min"}]
set worst [worst_slack -corner $corner -$side]
puts [format "eco %s: worst %s slack at %s %.1f ps after the stage" $pass \
  [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
if {$pass ne "setup"} {
  set misses $flow_dir/reports/6_eco_${pass}_misses.rpt
  set report [open $misses w]
  puts $report "hold misses at $corner in func on $input, before the hold repair of flow/eco_route.tcl"
  close $report
  report_checks -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0.0 -format end >> $misses
}
