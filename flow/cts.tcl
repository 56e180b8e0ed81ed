source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# The trees are built and balanced at the slow corner alone.
read_kit SS
# One thread, at the same run time as eight.
set_thread_count 1
read_db $flow_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/wfm_tile_func.sdc
# The scan enable stays free, as in placement, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $rc_script
set_wire_rc -clock -layer $clock_layer_bottom
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# CLOCK CELLS
# The tree buffers are SLVT, the fastest flavour, to shorten the insertion
# delay; they are about 2 % of the cells, against the SLVT share limit of 25 %.
set root_buffer_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set isolation_cell BUFx2_ASAP7_75t_L

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# CLK_CORE ROOT
# The pin at the south centre drives one root buffer. Its net clocks the
# divider, the divider's reset synchronizer and div_sync register, the test
# legs of the three clock muxes through a delay that stands for the divider's
# clock-to-output, and the delay at the head of the core tree.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set root_x [expr {double([$pin_box xCenter]) / $dbu}]
set root_y 1.0

set divider_patterns {
  u_clock_reset.div_sync_sampled*
  u_clock_reset.u_divider_reset_sync.*
  u_clock_reset.u_half_mux.clk_func*
  u_clock_reset.u_quarter_mux.clk_func*
}
set divider_pins {}
set test_pins {}
set sram_pins {}
set core_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
    continue
  }
  set divider 0
  foreach pattern $divider_patterns {
    if {[string match $pattern $name]} {
      set divider 1
    }
  }
  if {$divider} {
    lappend divider_pins $iterm
  } elseif {[string match u_clock_reset.u_*_mux.u_mux $name]} {
    lappend test_pins $iterm
  } else {
    lappend core_pins $iterm
  }
}
if {[llength $divider_pins] != 5 || [llength $test_pins] != 3 || [llength $sram_pins] != 10} {
  error "clock root: expected 5 divider registers, 3 mux legs and 10 macros on clk_core, found\
    [llength $divider_pins], [llength $test_pins] and [llength $sram_pins]"
}
puts "clock root: [llength $core_pins] core tree sinks, [llength $sram_pins] macro clock pins held back"

set root_net [new_net clk_core_root]
set test_net [new_net clk_core_test]
set core_net [new_net clk_core_tree]

set root_buffer [new_cell $root_buffer_cell u_clock_root $root_x $root_y]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net

# The core delay drives the wire to the first buffer of the core tree, which
# the builder puts at the centre of the core's sinks, so it is a strong cell.
set core_delay [new_cell $root_buffer_cell u_clock_core_delay [expr {$root_x + 2.0}] $root_y]
[$core_delay findITerm A] connect $root_net
[$core_delay findITerm Y] connect $core_net

set test_delay [new_cell $delay_cell u_clock_test_delay [expr {$root_x - 2.0}] $root_y]
[$test_delay findITerm A] connect $root_net
[$test_delay findITerm Y] connect $test_net

foreach iterm $divider_pins {
  $iterm disconnect
  $iterm connect $root_net
}
foreach iterm $test_pins {
  $iterm disconnect
  $iterm connect $test_net
}
foreach iterm $core_pins {
  $iterm disconnect
  $iterm connect $core_net
}

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and joined to
# the register tree once it is built.
foreach iterm $sram_pins {
  $iterm disconnect
}

# CLK_RING ROOT
# clk_ring enters on the west edge, against the north descriptor table, and
# its only load is the ring clock mux at the south centre, where the test
# legs are. The pin drives one buffer in the first free column east of it,
# and the buffer drives the wire to the mux, so that the pin carries a short
# wire and one cell input, as clk_core's pin does. A Liberty pin has only a
# capacitance: with the whole wire on the pin (25.1 fF), the timing model's
# ring arcs were 14.0 ps off flat timing at SS for a BUFx2 driver (run R28).
set ring_port [$block findBTerm clk_ring]
set ring_port_net [$ring_port getNet]
set ring_pin_box [$ring_port getBBox]
set ring_x [expr {double([$ring_pin_box xCenter]) / $dbu + 1.0}]
set ring_y [expr {double([$ring_pin_box yCenter]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$ring_x >= [$box xMin] / double($dbu) && $ring_x <= [$box xMax] / double($dbu)
        && $ring_y >= [$box yMin] / double($dbu) && $ring_y <= [$box yMax] / double($dbu)} {
      set ring_x [expr {[$box xMax] / double($dbu) + 1.0}]
    }
  }
}
set ring_loads {}
foreach iterm [$ring_port_net getITerms] {
  lappend ring_loads $iterm
}
if {[llength $ring_loads] != 1 || [[lindex $ring_loads 0] getInst] ne [$block findInst u_clock_reset.u_ring_mux.u_mux]} {
  error "ring root: expected the ring clock mux alone on clk_ring, found [llength $ring_loads] pins"
}
set ring_root_net [new_net clk_ring_root]
set ring_root [new_cell $root_buffer_cell u_ring_root $ring_x $ring_y]
[lindex $ring_loads 0] disconnect
[lindex $ring_loads 0] connect $ring_root_net
[$ring_root findITerm A] connect $ring_port_net
[$ring_root findITerm Y] connect $ring_root_net
puts [format "ring root: u_ring_root at %.1f %.1f um, beside the clk_ring pin" $ring_x $ring_y]

# DIVIDER PLACEMENT
# The divider registers, the bypass muxes and the gates in front of the
# registers move beside the root buffer, so that the divided trees start
# right at the pin.
set divider_cells {}
foreach iterm [concat $divider_pins $test_pins] {
  lappend divider_cells [$iterm getInst]
}
foreach iterm $divider_pins {
  set d_net [[[$iterm getInst] findITerm D] getNet]
  foreach driver [$d_net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend divider_cells [$driver getInst]
    }
  }
}
foreach mux_name {u_half_mux u_quarter_mux} {
  set a1_net [[[$block findInst u_clock_reset.$mux_name.u_mux] findITerm A1] getNet]
  foreach driver [$a1_net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend divider_cells [$driver getInst]
    }
  }
}
# They are placed in the order of their names. Sorted as Tcl handles, which
# carry their memory addresses, the order changed from one run to the next,
# and so did the placement and the trees that follow.
set divider_by_name [dict create]
foreach inst $divider_cells {
  dict set divider_by_name [$inst getName] $inst
}
set index 0
foreach name [lsort [dict keys $divider_by_name]] {
  set inst [dict get $divider_by_name $name]
  set x [expr {$root_x - 6.0 + 1.5 * ($index % 8)}]
  set y [expr {1.0 + 0.27 * (1 + $index / 8)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr index
}

# The ring mux stands west of the other divider cells, on the side its
# clk_ring wire comes from. Placed by name beside the core's first delay
# buffer, its wire took the M5 track on which the spine feed leaves the root,
# and the feed went 101 um round on M4, which put clk_core's latest sink
# 17 ps later at SS (run R29).
set ring_mux [$block findInst u_clock_reset.u_ring_mux.u_mux]
$ring_mux setLocation [expr {round(($root_x - 9.0) * $dbu)}] [expr {round(1.27 * $dbu)}]

# DIVIDED CLOCK DRIVERS
# The bypass muxes and the inverters behind the divider registers are single
# drive cells from the wrappers and the netlist. They are sized up, and each
# mux gets a strong buffer beside it, because the tree builder puts the first
# buffer of a tree at the centre of its sinks, far from the mux.
proc add_delay {net cell {label delay}} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set name [$net getName]
  set index 0
  while {[$::block findInst ${name}_${label}_$index] ne "NULL"} {
    incr index
  }
  lassign [$driver getLocation] x y
  set inst [new_cell $cell ${name}_${label}_$index [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set delayed [new_net ${name}_${label}ed_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  return $delayed
}

set mux_trees {}
foreach mux_name {u_half_mux u_quarter_mux u_ring_mux} {
  set mux [$block findInst u_clock_reset.$mux_name.u_mux]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  set a1_net [[$mux findITerm A1] getNet]
  foreach driver [$a1_net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "INVx1_ASAP7_75t_L"} {
      [$driver getInst] swapMaster [$db findMaster INVx3_ASAP7_75t_L]
    }
  }
  dict set mux_trees $mux_name [add_delay [[$mux findITerm Y] getNet] $root_buffer_cell drive]
}

# ROOT REGISTER OUTPUTS
# The divider registers' outputs are clocks, and the root registers also
# drive scan inputs and logic far across the core. Every load outside the
# divider's own cells moves to a buffer beside its register, so that a long
# wire neither slows a divided clock nor sets the hold of a scan path that
# starts at the root.
set divider_names {}
foreach inst $divider_cells {
  lappend divider_names [$inst getName]
}
set isolated 0
foreach iterm $divider_pins {
  set register [$iterm getInst]
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set far {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $divider_names [[$load getInst] getName]] < 0} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [$register getLocation] x y
    set name [$register getName]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set buffer [new_cell $isolation_cell ${base}_isolation [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]]
    set isolated_net [odb::dbNet_create $block ${base}_isolated]
    foreach load $far {
      $load disconnect
      $load connect $isolated_net
    }
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $isolated_net
    incr isolated [llength $far]
  }
}
puts "root registers: $isolated loads moved behind isolation buffers"

# TIE CELLS
# Synthesis leaves one tie cell of each kind. The low one feeds the first
# stage of every reset synchronizer, and with the divider's synchronizer at
# the root its net spans the core: 322 ps of slew at the far pins in run
# R29, against a limit of 320. Every load gets a tie cell of its own.
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

detailed_placement

# CLOCK TREES
# The trees are built here by clustering rather than by the tree builder,
# whose binary H-tree put seven buffer levels under the core root. Sinks are
# grouped by halving the longer side of their box until a group fits its
# level's count and span, and each group gets a buffer at its centre. Every
# clock gets the same four levels (leaf, tap, trunk, spine) of the same cells, so
# the trees track from SS to FF. The FIFO slot clock gates join the core tree
# at the trunk, beside the taps, so that a gated register also sits two
# buffers below a trunk buffer.
set leaf_cell BUFx12_ASAP7_75t_SL
set upper_cell BUFx16f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_L
set tree_levels {
  leaf  24  20.0
  tap   10  60.0
  trunk  8 120.0
  spine  4 250.0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                           [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
  }
}

# A group's centre that falls on a macro moves to the nearest edge of it.
proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                   [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

proc split_items {items count span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
            [split_items [lrange $sorted $half end] $count $span]]
}

proc item_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# One level: each group of items hangs on a new buffer, whose input pin is
# an item of the next level.
proc build_level {items count span cell prefix} {
  set next {}
  set index 0
  foreach group [split_items $items $count $span] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    lassign [off_macros [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
    set buffer [new_cell $cell clkbuf_${prefix}_$index $x $y]
    set net [new_net clknet_${prefix}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend next [item_of [$buffer findITerm A]]
    incr index
  }
  return $next
}

proc build_tree {net levels {gates_at {}}} {
  regsub -all {[^A-Za-z0-9_]+} [$net getName] _ base
  set items {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [item_of $iterm]
    } else {
      lappend items [item_of $iterm]
    }
    $iterm disconnect
  }
  set sinks [llength $items]
  set counts {}
  foreach {level count span} $levels {
    if {$level eq $gates_at} {
      lappend items {*}$gates
      set gates {}
    }
    set cell [expr {$level eq "leaf" ? $::leaf_cell : $::upper_cell}]
    set items [build_level $items $count $span $cell ${level}_$base]
    lappend counts "[llength $items] $level"
  }
  lappend items {*}$gates
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "clock tree [$net getName]: $sinks sinks, [join $counts {, }], [llength $items] on the root"
}

set slot_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $gate_cell]
    lappend slot_nets [[$inst findITerm GCLK] getNet]
  }
}
build_tree $core_net $tree_levels trunk
foreach mux_name {u_half_mux u_quarter_mux u_ring_mux} {
  build_tree [dict get $mux_trees $mux_name] $tree_levels
}
foreach net $slot_nets {
  build_tree $net [lrange $tree_levels 0 2]
}
set_propagated_clock [all_clocks]

# MACRO CLOCK PINS
# A macro clock pin (25 fF) loads a leaf like sixty register clock pins, and
# two of them on one BUFx8 leaf put its registers at 98 ps of clock slew at
# SS. Each macro therefore gets a buffer of its own beside the nearest leaf
# buffer of the core tree, fed from the same net, so that it is still clocked
# with that leaf's registers. A leaf belongs to the core tree when its
# buffers lead back to clk_core_tree without passing a clock gate.
proc on_core_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq "clk_core_tree"} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_nets {}
foreach net [$block getNets] {
  if {![on_core_tree $net]} {
    continue
  }
  set driver {}
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {$register_loads > 0 && $driver ne {}} {
    lappend leaf_nets [list $net $driver {*}[$driver getLocation]]
  }
}
puts "macro clock: [llength $leaf_nets] leaf nets on the core tree"
set macro_clock_cell BUFx12_ASAP7_75t_SL
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaf_nets {
    lassign $leaf net driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $driver $leaf_x $leaf_y]
    }
  }
  lassign $best distance driver leaf_x leaf_y
  regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _ base
  set buffer [new_cell $macro_clock_cell ${base}_clock [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]
  set macro_net [new_net ${base}_clock]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "macro clock: %s beside %s, %.1f um from it" [[$iterm getInst] getName] [$driver getName] [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement

# TREE BALANCE
# The spine and trunk wires differ in length, so subtrees under one root
# arrive up to 200 ps apart at SS, and a gated slot register sits a clock
# gate later than a free register beside it. Going down the levels, every
# buffer or gate whose registers are early on average against the latest of
# its level and clock gets delay cells at its input. Cells rather than wire
# make up the difference, so that it tracks from SS to FF.
set balance_tolerance 10.0
set delay_cell_small BUFx2_ASAP7_75t_L
set delay_step 22.0 ;# ps of one delay cell at SS
set root_nets {clk_core_root clk_core_test}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc sink_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - clock]} {
        continue
      }
      dict set found $clock $side [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return $found
}

# The tree cell of a level that lies above a sink, and the pin that a delay
# goes in front of.
proc level_of {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return tap
  }
  if {[string match *_u_macro_clock $name]} {
    return leaf
  }
  foreach level {leaf tap trunk spine} {
    if {[string match clkbuf_${level}_* $name]} {
      return $level
    }
  }
  return {}
}

proc input_of {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc level_means {level} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set owner {}
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact $::root_nets [$net getName]] >= 0} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq {}} {
        break
      }
      if {[level_of $driver] eq $level} {
        set owner $driver
        break
      }
      set input [input_of $driver]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$owner eq {}} {
      continue
    }
    dict for {clock sides} [sink_arrival $pin] {
      if {[dict size $sides] == 2} {
        dict lappend times $clock [$owner getName] [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
      }
    }
  }
  set means {}
  dict for {clock owners} $times {
    set sums {}
    foreach {owner time} $owners {
      dict lappend sums $owner $time
    }
    dict for {owner values} $sums {
      dict set means $clock $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

proc delay_input {inst_name} {
  set inst [$::block findInst $inst_name]
  set input [input_of $inst]
  set net [$input getNet]
  regsub -all {[^A-Za-z0-9_]+} $inst_name _ base
  set index 0
  while {[$::block findInst ${base}_balance_$index] ne "NULL"} {
    incr index
  }
  lassign [$inst getLocation] x y
  set cell [new_cell $::delay_cell_small ${base}_balance_$index [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set delayed [new_net ${base}_balanced_$index]
  $input disconnect
  $input connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
}

set ::clock_tree_built 1
set balance_cells 0
foreach level {spine trunk tap} {
  set targets {}
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {clock owners} [level_means $level] {
      set earliest [tcl::mathfunc::min {*}[dict values $owners]]
      if {![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[dict values $owners]]
      }
      set latest [dict get $targets $clock]
      puts [format "balance %s %d: %s %d cells, %.1f to %.1f ps, target %.1f ps" $level $round $clock [dict size $owners] $earliest [tcl::mathfunc::max {*}[dict values $owners]] $latest]
      dict for {owner time} $owners {
        set short [expr {$latest - $time}]
        if {$short <= $balance_tolerance} {
          continue
        }
        set count [expr {max(1, int(($short - $balance_tolerance / 2.0) / $delay_step))}]
        for {set step 0} {$step < $count} {incr step} {
          delay_input $owner
        }
        incr added $count
      }
    }
    incr balance_cells $added
    if {!$added} {
      break
    }
  }
}
puts "tree balance: $balance_cells delay cells"

# ROOT BALANCE
# The divided trees start a clock-to-output after the root, and the trees
# differ in depth. Each root that is early against the latest of clk_core,
# clk_half and clk_quarter gets delay cells until their mean arrivals at the
# slow corner agree within 10 ps, or within half the step of one delay cell.
# The delay cells are strong buffers, because the core root drives a long
# wire to the first buffer of its tree, and a weak cell there adds 70 ps at a
# step.
set balance_tolerance 10.0

# Roots are balanced on the early arrivals, scaled back by the early derate.
proc slow_mean {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    if {[dict exists $found [list $clock SS rise]]} {
      set total [expr {$total + [dict get $found [list $clock SS rise]]}]
      incr count
    }
  }
  return [expr {1e12 * $total / $count / 0.95}]
}

proc pin_arrival {pin_name clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found [::clock_arrival::edges [lindex [[get_pins $pin_name] vertices] 0] rise min]
  if {![dict exists $found [list $clock SS rise]]} {
    error "root balance: no $clock arrival at $pin_name"
  }
  return [expr {1e12 * [dict get $found [list $clock SS rise]] / 0.95}]
}

set roots [dict create \
  clk_core $core_net \
  clk_half [[[$block findInst u_clock_reset.u_half_mux.u_mux] findITerm Y] getNet] \
  clk_quarter [[[$block findInst u_clock_reset.u_quarter_mux.u_mux] findITerm Y] getNet]]
set steps [dict create clk_core 22.0 clk_half 22.0 clk_quarter 22.0]
set previous {}
for {set round 0} {$round < 40} {incr round} {
  set means {}
  dict for {clock net} $roots {
    dict set means $clock [slow_mean $clock]
  }
  puts "root balance $round: $means"
  foreach {clock before} $previous {
    dict set steps $clock [expr {[dict get $means $clock] - $before}]
  }
  # A round delays the earliest root, or the two earliest together, by one
  # step each, at the size that the last step on that root had. Of these two
  # moves the one with the smaller predicted spread of the three means is
  # taken, and only while it shrinks the spread, so the roots cannot chase
  # each other. A move that would take a root more than half the tolerance
  # past the latest is not made, so the latest root sets the insertion. The
  # pair is needed where the two earliest roots are within a step of each
  # other: delaying either alone leaves the other as early as before.
  set order [lsort -real -stride 2 -index 1 $means]
  set latest [lindex $order end]
  set spread [expr {$latest - [lindex $order 1]}]
  set best {}
  for {set count 1} {$count < [dict size $means]} {incr count} {
    set moved $means
    set fits 1
    foreach {clock mean} [lrange $order 0 [expr {2 * $count - 1}]] {
      dict set moved $clock [expr {$mean + [dict get $steps $clock]}]
      if {[dict get $moved $clock] > $latest + $balance_tolerance / 2.0} {
        set fits 0
      }
    }
    set predicted [expr {[tcl::mathfunc::max {*}[dict values $moved]] - [tcl::mathfunc::min {*}[dict values $moved]]}]
    if {$fits && ($best eq {} || $predicted < [lindex $best 0])} {
      set best [list $predicted [dict keys [lrange $order 0 [expr {2 * $count - 1}]]]]
    }
  }
  if {$spread <= $balance_tolerance || $best eq {} || [lindex $best 0] >= $spread - 0.5} {
    puts [format "root balance: spread %.1f ps, %s" $spread \
      [expr {$best eq {} ? "no step fits under the latest root" : [format "the best step would give %.1f ps" [lindex $best 0]]}]]
    break
  }
  set previous {}
  foreach clock [lindex $best 1] {
    lappend previous $clock [dict get $means $clock]
    dict set roots $clock [add_delay [dict get $roots $clock] $root_buffer_cell]
  }
}

# SHIFT MODE LEGS
# In shift the bypass legs replace the divider, so the test delay is
# lengthened until the test legs see clk_core when the divider outputs would
# change. The ring tree is then delayed to the mean of the core tree, as
# every scan_clk sink must land with the rest.
set test_root $test_net
for {set round 0} {$round < 16} {incr round} {
  set divider_arrival [pin_arrival u_clock_reset.u_half_mux.u_mux/Y clk_half]
  set test_arrival [pin_arrival u_clock_reset.u_half_mux.u_mux/B1 clk_core]
  puts [format "test leg %d: divider output %.1f ps, test leg %.1f ps" $round $divider_arrival $test_arrival]
  if {$divider_arrival - $test_arrival - 15.0 <= $balance_tolerance} {
    break
  }
  set test_root [add_delay $test_root $delay_cell]
}

set ring_root [[[$block findInst u_clock_reset.u_ring_mux.u_mux] findITerm Y] getNet]
for {set round 0} {$round < 40} {incr round} {
  set ring_shift [expr {[slow_mean clk_ring] - [pin_arrival u_clock_reset.u_ring_mux.u_mux/A1 clk_ring] \
                          + [pin_arrival u_clock_reset.u_ring_mux.u_mux/B1 clk_core]}]
  set core_mean [slow_mean clk_core]
  puts [format "ring tree %d: %.1f ps in shift against %.1f ps for clk_core" $round $ring_shift $core_mean]
  if {$core_mean - $ring_shift <= $balance_tolerance} {
    break
  }
  set ring_root [add_delay $ring_root $delay_cell]
}

# SCAN CHAINS IN TREE ORDER
source flow/scan_reorder.tcl

write_db $flow_dir/5_1_tree.odb

source flow/report.tcl
stage_report 5_1_tree
