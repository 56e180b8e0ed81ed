source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit
read_db $flow_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every register outside the synchronizers and the clock root becomes SDFHx1,
# which has the pins of DFFHQNx1 plus SE and SI. The synchronizer stages stay
# plain flops, so no chain can pass through or end on one. So do the
# registers of the clock root (the two divider registers and the div_sync
# register), which hang on the clk_core root ahead of every tree: on a chain,
# their scan path into a late core-tree register took hold buffers on the
# divider's own output, and the divider's next-state loop then missed setup
# at SS by 55 ps (run R22). In mode shift test_mode bypasses the divider, so
# these three registers and their next-state gates are not tested by scan.
set scan_master [$db findMaster $scan_register_cell]
set scan_flops {}
set root_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $register_cell || [string match *_sync.* [$inst getName]]} {
    continue
  }
  # The ring copy of the core reset takes its D from inside its synchronizer
  # but is named after the net it drives, so it is kept out by its D net.
  if {[string match *_sync.* [[[$inst findITerm D] getNet] getName]]} {
    continue
  }
  if {[string match u_clock_reset.* [$inst getName]]} {
    lappend root_registers [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  lappend scan_flops $flop
}
puts "scan swap: [llength $scan_flops] flops replaced by $scan_register_cell"
if {[llength $root_registers] != 3} {
  error "scan: expected 3 clock-root registers outside the chains, found [llength $root_registers]: $root_registers"
}
puts "scan swap: clock-root registers kept out of the chains: [join [lsort $root_registers] {, }]"

read_sdc constraints/wfm_tile_func.sdc
# Repair leaves a net under case analysis alone, and scan_en then reaches
# every scan register unbuffered. It is released for this stage so that it
# gets a buffer tree, and its shift paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
source $rc_script
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
# Cells fill little more than a third of the free core. At a target density
# of 0.6 the south collection logic packed into a hot spot below banks 3 to 6
# (554 global route cells over 80 % usage). 0.5 spreads it (99 cells) for
# about 55 ps of setup slack.
global_placement -density 0.50 -timing_driven -routability_driven

# Global placement leaves about a hundred cells over the mouth blockages as
# residual overflow. Each is pushed out over the nearest side of its
# blockage, so that the mouths stay clear until detailed placement.
set mouths {}
foreach blockage [$block getBlockages] {
  lappend mouths [$blockage getBBox]
}
set pushed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach mouth $mouths {
    if {[$box xMax] <= [$mouth xMin] || [$box xMin] >= [$mouth xMax] ||
        [$box yMax] <= [$mouth yMin] || [$box yMin] >= [$mouth yMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach {to_x to_y} [list [expr {[$mouth xMin] - [$box getDX]}] $y [$mouth xMax] $y \
                           $x [expr {[$mouth yMin] - [$box getDY]}] $x [$mouth yMax]] {
      set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $to_x $to_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr pushed
    break
  }
}
puts "channel mouths: $pushed cells pushed out after global placement"
# Swapped scan flops are new instances, so their supply pins are joined here.
global_connect
write_db $flow_dir/4_1_global.odb

# SCAN CHAINS
# Sixteen chains are shared out over the four functional clocks by register
# count. Each clock's registers are cut into horizontal stripes, one per
# chain, and every chain runs east along the top half of its stripe and back
# west along the bottom half, so that it starts and ends near the west edge
# where its ports are.
set chain_count 16
set clocks {clk_core clk_half clk_quarter clk_ring}

# all_registers also lists the registers of the divided clocks under
# clk_core, their master. A register on a divided clock or on clk_ring
# belongs there, and the rest to clk_core.
set domain_of {}
foreach clock [lrange $clocks 1 end] {
  foreach sta_inst [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $sta_inst] getName]
    if {[dict exists $domain_of $name]} {
      error "scan: $name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}
foreach sta_inst [all_registers -clock clk_core -edge_triggered -cells] {
  set name [[sta::sta_to_db_inst $sta_inst] getName]
  if {![dict exists $domain_of $name]} {
    dict set domain_of $name clk_core
  }
}

set members [dict create]
foreach clock $clocks {
  dict set members $clock {}
}
foreach flop $scan_flops {
  set name [$flop getName]
  if {![dict exists $domain_of $name]} {
    error "scan: $name has no functional clock"
  }
  lassign [$flop getLocation] x y
  dict lappend members [dict get $domain_of $name] [list $name $x $y]
}

# The share of chains is fixed, so that the constraints can time each chain's
# scan ports against its own clock in mode func: chains 0 to 10 are on
# clk_core, 11 to 13 on clk_half, 14 on clk_quarter and 15 on clk_ring. It
# follows the scan register counts (10,970, 1,744, 160 and 184 at D = 6).
set chains_of [dict create clk_core 11 clk_half 3 clk_quarter 1 clk_ring 1]
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $chain_count} {
  error "scan: the chain shares do not add up to $chain_count"
}

# Inside each clock, the chain with the northmost head takes the lowest port.
set chains {}
foreach clock $clocks {
  set flops [lsort -integer -decreasing -index 2 [dict get $members $clock]]
  set count [dict get $chains_of $clock]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    lappend chains [list $clock [concat $outward $back]]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $flow_dir/reports/4_scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low, through a port buffer. The port gets a
  # buffer of its own beside its pin, driven by the last register's output,
  # which also feeds logic. The old driver, left without loads, goes, with
  # a tie cell behind it that then drives nothing.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $port connect $port_net
  set port_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] "scan_out_buffer_$index"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  set pin_box [$port getBBox]
  $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $port_buffer setPlacementStatus PLACED
  if {[llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set sources {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    foreach source $sources {
      if {[llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
        odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
        odb::dbNet_destroy $source
      }
    }
  }

  puts $report "chain $index $clock [llength $flops] registers, head [lindex $flops 0 0], tail [lindex $flops end 0]"
  incr index
}
close $report

# Cells may enter the channel mouths from here on.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# PORT BUFFERS
# Every input meets a buffer first, beside its pin. buffer_ports leaves an
# input under case analysis alone, so test_mode is freed for it. The test_mode
# nets are repaired free for the same reason.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -buffer_cell $port_buffer_cell

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
# Repair buffers get their supply pins joined.
global_connect
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -max > $flow_dir/reports/4_place_timing.rpt
report_tns >> $flow_dir/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $flow_dir/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $flow_dir/reports/4_place_timing.rpt

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $flow_dir/reports/4_place.rpt w]
puts $report [format "placed cells    %d (taps, fill and decap aside)" $cells]
puts $report [format "SLVT cells      %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area       %.1f um2" $cell_area]
puts $report [format "utilization     %.2f %% of the core, macros included" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup WNS       %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS       %.1f ps" [total_negative_slack -max]]
close $report
puts [exec cat $flow_dir/reports/4_place.rpt]

write_db $flow_dir/4_place.odb
