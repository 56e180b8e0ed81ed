# SCAN CHAIN REORDER
# The chains are stitched at placement, before the trees exist. A link whose
# two registers part above their leaf sees the skew and derates of every
# level below the parting point, and the SDFHx1 hold check on SI has no
# condition on SE, so such links are repaired for hold in func as well as in
# shift. In run R31 they took 5,598 hold buffers, most of them at FF in func.
# Each domain is therefore stitched again in the order of its tree, before
# the tree repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The share of chains per clock is the one that place.tcl stitches and that
# the func constraints time the scan ports by.
set chains_of [dict create clk_core 11 clk_half 3 clk_quarter 1 clk_ring 1]

proc reorder_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Every SI pin and scan_out port reached from a net through buffers, with
# the net that it sits on.
proc reorder_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list register $inst $net]
    } elseif {[reorder_is_buffer $inst]} {
      lappend found {*}[reorder_scan_loads [[$inst getFirstOutput] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $net]
    }
  }
  return $found
}

# Registers of chain index from its scan_in port to its scan_out port, and
# the net that feeds the first SI pin.
proc reorder_trace {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan reorder: scan_in\[$index\] missing or unconnected"
  }
  set net [$port getNet]
  set registers {}
  set head_net {}
  while 1 {
    set loads [reorder_scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $index forks or stops after [expr {[llength $registers] ? [[lindex $registers end] getName] : {its port}}]"
    }
    lassign [lindex $loads 0] kind target load_net
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "scan reorder: chain $index ends on $target"
      }
      break
    }
    if {$head_net eq {}} {
      set head_net $load_net
    }
    if {[llength $registers] > 20000} {
      error "scan reorder: chain $index loops"
    }
    lappend registers $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: [$target getName] on chain $index has no QN net"
    }
  }
  if {![llength $registers]} {
    error "scan reorder: chain $index is empty"
  }
  return [list $registers $head_net]
}

# The clock path of a register from its tree's root down to its leaf. Only
# the tree levels (clkbuf_spine, trunk, tap and leaf, and the slot clock
# gates, which stand as taps) are kept, so the balance and root delay cells
# drop out. The root is the port or the clock mux where the walk ends.
proc reorder_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan reorder: the clock of [$inst getName] ends on an open net"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      if {![llength [$net getBTerms]]} {
        error "scan reorder: the clock net [$net getName] of [$inst getName] has no driver"
      }
      return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set path [linsert $path 0 [$driver getName]]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      if {[string match clkbuf_* [$driver getName]]} {
        set path [linsert $path 0 [$driver getName]]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return [linsert $path 0 [$driver getName]]
    }
  }
  error "scan reorder: the clock path of [$inst getName] is deeper than 64 cells"
}

proc reorder_level {name} {
  foreach level {leaf tap trunk spine} {
    if {[string match clkbuf_${level}_* $name]} {
      return $level
    }
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    return tap
  }
  return root
}

# Lowest tree level that two registers share.
proc reorder_shared_level {first second} {
  set path_first [dict get $::clock_path $first]
  set path_second [dict get $::clock_path $second]
  set shared {}
  foreach a $path_first b $path_second {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  if {$shared eq {}} {
    return none
  }
  return [reorder_level $shared]
}

proc reorder_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Links by shared level, the wire of every link from QN to SI (or from the
# port buffers), and the half-perimeter of the nets that carry them.
proc reorder_link_summary {chains} {
  set counts [dict create leaf 0 tap 0 trunk 0 spine 0 root 0 port 0]
  set length 0.0
  set port_length 0.0
  set nets {}
  foreach chain $chains {
    lassign $chain index clock registers head_net
    set previous {}
    foreach inst $registers {
      set scan_input [$inst findITerm SI]
      if {$previous eq {}} {
        dict incr counts port
        foreach iterm [$head_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [reorder_pin_xy $iterm] x0 y0
            lassign [reorder_pin_xy $scan_input] x1 y1
            set port_length [expr {$port_length + abs($x1 - $x0) + abs($y1 - $y0)}]
          }
        }
      } else {
        set level [reorder_shared_level [$previous getName] [$inst getName]]
        if {$level eq "none"} {
          error "scan reorder: [$previous getName] and [$inst getName] on chain $index share no tree"
        }
        dict incr counts $level
        lassign [reorder_pin_xy [$previous findITerm QN]] x0 y0
        lassign [reorder_pin_xy $scan_input] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      dict set nets [[$scan_input getNet] getName] [$scan_input getNet]
      set previous $inst
    }
    set tail_net [[$previous findITerm QN] getNet]
    dict set nets [$tail_net getName] $tail_net
    lassign [reorder_pin_xy [$previous findITerm QN]] x0 y0
    set port_box [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getBBox]
    set port_length [expr {$port_length + abs([$port_box xCenter] - $x0) + abs([$port_box yCenter] - $y0)}]
  }
  set hpwl 0.0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [reorder_pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $counts [expr {$length / $dbu}] [expr {$port_length / $dbu}] [expr {$hpwl / $dbu}] [dict size $nets]]
}

# PLACED CHAINS
set placed_chains {}
set index 0
dict for {clock count} $chains_of {
  for {set step 0} {$step < $count} {incr step} {
    lassign [reorder_trace $index] registers head_net
    lappend placed_chains [list $index $clock $registers $head_net]
    incr index
  }
}
if {$index != $chain_count} {
  error "scan reorder: the chain shares add up to $index, not $chain_count"
}

set clock_path [dict create]
set domain_root [dict create]
set in_chain [dict create]
foreach chain $placed_chains {
  lassign $chain index clock registers
  foreach inst $registers {
    set name [$inst getName]
    if {[dict exists $in_chain $name]} {
      error "scan reorder: $name is on chains [dict get $in_chain $name] and $index"
    }
    dict set in_chain $name $index
    dict set clock_path $name [reorder_clock_path $inst]
    set root [lindex [dict get $clock_path $name] 0]
    if {![dict exists $domain_root $clock]} {
      dict set domain_root $clock $root
    } elseif {[dict get $domain_root $clock] ne $root} {
      error "scan reorder: $name on $clock chain $index hangs on $root, not [dict get $domain_root $clock]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $in_chain [$inst getName]]} {
    error "scan reorder: scan register [$inst getName] is on no chain"
  }
}
lassign [reorder_link_summary $placed_chains] levels_before length_before port_length_before hpwl_before nets_before

# TREE ORDER
# Inside one tree node the children are taken nearest first, from the last
# register placed, each child at the centre of its registers. Inside a leaf
# the registers are taken the same way, so that links stay short. Each
# domain starts at the middle of the west edge, where its ports are.
proc reorder_walk {node x y} {
  set items {}
  dict for {key child} [dict get $::tree_children $node] {
    lappend items [list $key {*}$child]
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $items $best] key kind item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "register"} {
      lappend order $key
      set x $item_x
      set y $item_y
    } else {
      lassign [reorder_walk $key $x $y] found x y
      lappend order {*}$found
    }
  }
  return [list $order $x $y]
}

set die [$block getDieArea]
set new_chains {}
set index 0
dict for {clock count} $chains_of {
  # The children of every tree node, and the centre of each subtree.
  set tree_children [dict create]
  set sums [dict create]
  set domain {}
  foreach chain $placed_chains {
    if {[lindex $chain 1] eq $clock} {
      lappend domain {*}[lindex $chain 2]
    }
  }
  foreach inst $domain {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set path [dict get $clock_path $name]
    for {set depth 0} {$depth < [llength $path]} {incr depth} {
      set node [join [lrange $path 0 $depth] /]
      lassign [expr {[dict exists $sums $node] ? [dict get $sums $node] : {0 0 0}}] sum_x sum_y members
      dict set sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
      if {$depth > 0} {
        dict set tree_children [join [lrange $path 0 [expr {$depth - 1}]] /] $node {}
      }
      if {![dict exists $tree_children $node]} {
        dict set tree_children $node {}
      }
    }
    dict set tree_children [join $path /] $name [list register $x $y]
  }
  dict for {node children} $tree_children {
    dict for {key child} $children {
      if {$child eq {}} {
        lassign [dict get $sums $key] sum_x sum_y members
        dict set tree_children $node $key [list node [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
  }
  set order [lindex [reorder_walk [dict get $domain_root $clock] [$die xMin] [expr {[$die yCenter]}]] 0]
  if {[llength $order] != [llength $domain]} {
    error "scan reorder: $clock ordered [llength $order] of [llength $domain] registers"
  }

  # Cut into balanced chains. A chain far from the west edge has long
  # links to its ports either way. Its tail takes the end nearer the edge,
  # because the scan_out path in func carries a clock-to-output on top of
  # the 500 ps output delay and is the tighter of the two at SS. Inside the
  # domain the chain with the northmost head takes the lowest port, as at
  # placement.
  set total [llength $order]
  set pieces {}
  for {set step 0} {$step < $count} {incr step} {
    set piece [lrange $order [expr {$step * $total / $count}] [expr {($step + 1) * $total / $count - 1}]]
    set ends {}
    foreach name [list [lindex $piece 0] [lindex $piece end]] {
      lassign [[$block findInst $name] getLocation] x y
      lappend ends [expr {abs($x - [$die xMin]) + abs($y - [$die yCenter])}]
    }
    if {[lindex $ends 1] > [lindex $ends 0]} {
      set piece [lreverse $piece]
    }
    lappend pieces [list [lindex [[$block findInst [lindex $piece 0]] getLocation] 1] $piece]
  }
  foreach piece [lsort -integer -decreasing -index 0 $pieces] {
    lappend new_chains [list $index $clock [lindex $piece 1]]
    incr index
  }
}

# STITCH
# Each SI pin moves to the QN net of its new predecessor, the first to the
# net that fed the old head from its scan_in port, and the scan_out port
# buffer to the QN net of the new tail. SE stays as it is. SDFHx1 has only
# QN, so the data inverts at every register as before.
set old_nets [dict create]
foreach chain $new_chains {
  lassign $chain index clock names
  set previous [lindex [lindex $placed_chains $index] 3]
  foreach name $names {
    if {[string match *_sync.* $name]} {
      error "scan reorder: synchronizer stage $name on chain $index"
    }
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $previous} {
      dict set old_nets [$old_net getName] $old_net
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set port_buffer {}
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq {} || ![reorder_is_buffer $port_buffer] || [[$port_buffer findITerm A] getNet] eq "NULL"} {
    error "scan reorder: scan_out\[$index\] is not driven by a port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  if {[$buffer_input getNet] ne $previous} {
    dict set old_nets [[$buffer_input getNet] getName] [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  }
}

# A repair buffer that fed only an old link is left without loads, and goes.
set removed 0
set pending [dict values $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq {} || ![reorder_is_buffer $driver]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending $input_net
  }
}

# CHAIN REPORT
# The report is written from the chains traced again through the netlist,
# so it shows what the scan shift will find.
set report [open $flow_dir/reports/5_scan_chains.rpt w]
set traced_chains {}
set chained 0
foreach chain $new_chains {
  lassign $chain index clock names
  lassign [reorder_trace $index] registers head_net
  set traced {}
  foreach inst $registers {
    lappend traced [$inst getName]
    if {[lindex [dict get $clock_path [$inst getName]] 0] ne [dict get $domain_root $clock]} {
      error "scan reorder: [$inst getName] on $clock chain $index is clocked from another tree"
    }
  }
  if {$traced ne $names} {
    error "scan reorder: chain $index traces [llength $traced] registers, not the [llength $names] stitched"
  }
  if {[string match *_sync.* [lindex $traced end]]} {
    error "scan reorder: chain $index ends on synchronizer stage [lindex $traced end]"
  }
  incr chained [llength $traced]
  lappend traced_chains [list $index $clock $registers $head_net]
  puts $report "chain $index $clock [llength $traced] registers, head [lindex $traced 0], tail [lindex $traced end]"
}
close $report
if {$chained != [dict size $in_chain]} {
  error "scan reorder: $chained registers on the new chains, [dict size $in_chain] on the old"
}

# SUMMARY
lassign [reorder_link_summary $traced_chains] levels_after length_after port_length_after hpwl_after nets_after
puts "scan reorder: $chained registers on $chain_count chains, $removed repair buffers left without loads removed"
puts [format "scan reorder: %-8s %7s %7s" "shared" before after]
foreach level {leaf tap trunk spine root port} {
  puts [format "scan reorder: %-8s %7d %7d" $level [dict get $levels_before $level] [dict get $levels_after $level]]
}
puts [format "scan reorder: register links %.1f um before, %.1f um after" $length_before $length_after]
puts [format "scan reorder: port links to the scan_in buffers and scan_out pins %.1f um before, %.1f um after" \
  $port_length_before $port_length_after]
puts [format "scan reorder: HPWL of the %d and %d nets with an SI pin or a scan_out buffer %.1f um before, %.1f um after" \
  $nets_before $nets_after $hpwl_before $hpwl_after]
puts [exec cat $flow_dir/reports/5_scan_chains.rpt]
