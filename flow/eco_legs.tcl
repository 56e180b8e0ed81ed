# CLOCK TEST LEGS ON THE ROUTED DATABASE
# Sourced by flow/eco_route.tcl in its legs pass: mode shift at SS, with the
# parasitics extracted from the routed database.
#
# In shift the three clock muxes take their test leg (B1) from one chain of
# delay cells at the clk_core root, which the tree stage sized on estimated
# wires. Routed, the legs land elsewhere: in run R25 the ring sinks arrived at
# 306 to 326 ps at SS in shift, the core sinks at 324 to 369 and the half
# sinks at 369 to 403, so scan_clk spread over 96.7 ps against 80. The trees
# under the muxes do not change here, so each domain's sinks move with their
# mux output. The pass measures every domain's earliest and latest sink, and
# the arrival at every tap of the chain; it then chooses for each mux the tap,
# and for the ring leg a number of added delay cells, that give the smallest
# spread of all scan_clk sinks, and makes that change. In func the mux
# selects stop clk_core at the test legs, so func timing keeps its figures;
# the hold passes that follow repair what the move does to shift hold.

# The rising arrival of scan_clk at a pin, midway between the early and the
# late arrival, in ps. The 5 % derates then cancel, as in sign-off's latencies.
proc leg_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - name] || $name ne "scan_clk"} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    error "legs: scan_clk has no arrival at $pin_name"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "legs: net [$net getName] has no driver"
}

proc iterm_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The register and macro clock pins that a clock net reaches through
# buffers, inverters and clock gates.
proc cone_sinks {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks [iterm_name $iterm]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# The earliest and latest sink of a domain. Register clock pins are timed
# from the timer's own list, so that no name has to be matched as a pattern.
proc domain_range {sinks} {
  set times {}
  foreach pin $sinks {
    if {[dict exists $::legs_sink_arrivals $pin]} {
      lappend times [dict get $::legs_sink_arrivals $pin]
    } else {
      incr ::legs_untimed
    }
  }
  if {![llength $times]} {
    error "legs: no timed sink in a domain"
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

proc sink_arrivals {} {
  set ::legs_sink_arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - name] || $name ne "scan_clk"} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $side]} {
          dict set found $side $time
        } else {
          dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
        }
      }
      $paths finish
    }
    if {[dict size $found] == 2} {
      dict set ::legs_sink_arrivals [string map {\\ {}} [get_full_name $pin]] \
        [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
    }
  }
}

proc legs_spread {ranges} {
  set low {}
  set high {}
  foreach {domain range} $ranges {
    lappend low [lindex $range 0]
    lappend high [lindex $range 1]
  }
  return [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]
}

proc balance_test_legs {} {
  set block $::block
  set muxes {half u_clock_reset.u_half_mux.u_mux quarter u_clock_reset.u_quarter_mux.u_mux ring u_clock_reset.u_ring_mux.u_mux}
  sta::worst_slack_cmd max
  set delay_cell [[[$block findInst u_clock_test_delay] getMaster] getName]

  # The chain, from the net of u_clock_test_delay to the net at the muxes.
  set leg_net [[[$block findInst u_clock_reset.u_half_mux.u_mux] findITerm B1] getNet]
  foreach {domain mux} $muxes {
    if {[[[$block findInst $mux] findITerm B1] getNet] ne $leg_net} {
      error "legs: the test legs of the muxes do not share one net"
    }
  }
  set chain [list $leg_net]
  set net $leg_net
  while {[[[net_driver_iterm $net] getInst] getName] ne "u_clock_test_delay"} {
    set inst [[net_driver_iterm $net] getInst]
    if {[[$inst getMaster] getName] ne $delay_cell} {
      error "legs: [$inst getName] in the test chain is no $delay_cell"
    }
    set net [[$inst findITerm A] getNet]
    set chain [linsert $chain 0 $net]
    if {[llength $chain] > 12} {
      error "legs: no u_clock_test_delay within 12 cells of the muxes"
    }
  }
  set taps {}
  foreach net $chain {
    lappend taps [leg_arrival [iterm_name [net_driver_iterm $net]]]
  }
  set current [expr {[llength $chain] - 1}]
  set stage [expr {([lindex $taps end] - [lindex $taps 0]) / max(1, [llength $chain] - 1)}]

  # Each domain's earliest and latest sink now, and the core tree's, which
  # stays.
  sink_arrivals
  set ::legs_untimed 0
  set ::legs_mux_before [dict create]
  foreach {domain mux} $muxes {
    dict set ::legs_mux_before $domain [leg_arrival $mux/Y]
  }
  set ranges [dict create core [domain_range [cone_sinks [[[$block findInst u_clock_core_delay] findITerm Y] getNet]]]]
  foreach {domain mux} $muxes {
    dict set ranges $domain [domain_range [cone_sinks [[[$block findInst $mux] findITerm Y] getNet]]]
  }
  set spread [legs_spread $ranges]
  if {$::legs_untimed} {
    error "legs: $::legs_untimed clock sinks have no scan_clk arrival"
  }
  note [format "shift legs at SS before: spread %.1f ps; %s; chain taps %s ps, %.1f ps a cell" $spread \
    [join [lmap {d r} $ranges {format "%s %.1f to %.1f" $d {*}$r}] ", "] \
    [join [lmap t $taps {format %.1f $t}] " "] $stage]

  # Every choice of tap for each mux, and 0 to 8 added cells on the ring
  # leg. Of the choices that bring the spread to the goal, the one that moves
  # the domains least is taken, since every move changes shift hold on the
  # crossings that the hold passes then repair; if none reaches the goal, the
  # one with the smallest spread.
  set goal 60.0
  set best {}
  set last [expr {[llength $chain] - 1}]
  for {set half 0} {$half <= $last} {incr half} {
    for {set quarter 0} {$quarter <= $last} {incr quarter} {
      for {set ring 0} {$ring <= $last} {incr ring} {
        for {set added 0} {$added <= 8} {incr added} {
          set moved [dict create core [dict get $ranges core]]
          set cost [expr {$added * 0.01}]
          foreach {domain tap extra} [list half $half 0 quarter $quarter 0 ring $ring $added] {
            set shift [expr {[lindex $taps $tap] - [lindex $taps $current] + $extra * $stage}]
            set cost [expr {$cost + abs($shift)}]
            dict set moved $domain [lmap t [dict get $ranges $domain] {expr {$t + $shift}}]
          }
          set predicted [legs_spread $moved]
          set key [expr {$predicted <= $goal ? $cost : 1e6 + $predicted}]
          if {$best eq {} || $key < [lindex $best 0]} {
            set best [list $key $predicted $half $quarter $ring $added]
          }
        }
      }
    }
  }
  lassign $best - predicted half quarter ring added
  if {$spread <= $goal || $predicted > $spread - 5.0} {
    note [format "shift legs: no change (spread %.1f ps, goal %.0f ps, best choice %.1f ps)" $spread $goal $predicted]
    return {}
  }

  # The change.
  foreach {domain tap} [list half $half quarter $quarter ring $ring] {
    set mux [$block findInst [dict get $muxes $domain]]
    set target [lindex $chain $tap]
    if {$domain eq "ring"} {
      lassign [$mux getLocation] x y
      for {set i 0} {$i < $added} {incr i} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ring_test_leg_delay_$i]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $target
        set target [odb::dbNet_create $block ring_test_leg_$i]
        $target setSigType CLOCK
        [$inst findITerm Y] connect $target
      }
    }
    if {$target ne $leg_net} {
      set pin [$mux findITerm B1]
      $pin disconnect
      $pin connect $target
    }
  }
  # A chain cell left without loads goes, with its net.
  while {[llength $chain] > 1} {
    set net [lindex $chain end]
    if {[llength [$net getITerms]] > 1} {
      break
    }
    set inst [[net_driver_iterm $net] getInst]
    set name [$inst getName]
    set chain [lrange $chain 0 end-1]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    note "shift legs: $name removed"
  }
  global_connect
  sta::worst_slack_cmd max
  set after [dict create core [dict get $ranges core]]
  foreach {domain mux} $muxes {
    set y_before [dict get $::legs_mux_before $domain]
    set shift [expr {[leg_arrival $mux/Y] - $y_before}]
    dict set after $domain [lmap t [dict get $ranges $domain] {expr {$t + $shift}}]
  }
  note [format "shift legs: half on tap %d, quarter on tap %d, ring on tap %d with %d cells added, of taps 0 to %d; spread predicted %.1f ps, %.1f ps on the mux outputs timed again (before routing)" \
    $half $quarter $ring $added $last $predicted [legs_spread $after]]
  # The nets of the chain, whose loads changed.
  return [lmap net $chain {$net getName}]
}
