# ECO SWAPS ON THE ROUTED DATABASE
# Makes the Vt swaps that flow/eco.tcl chose (6_eco_swaps.txt: instance, old
# master, new master) and the clock root swaps below on 6_route.odb, in a
# session without the timer or the global router, and checks that every
# outline, pin and wire stays.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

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

set routed [routed_nets]
set file [open $flow_dir/6_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco apply: $name is [[$inst getMaster] getName], not $old"
  }
  set from [$inst getMaster]
  set to [$db findMaster $new]
  if {$to eq "NULL"} {
    error "eco apply: no master $new"
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] ||
      [pin_shapes $from] ne [pin_shapes $to]} {
    error "eco apply: $old and $new differ in outline or pins"
  }
  $inst swapMaster $to
  incr count
}
close $file

# CLOCK ROOTS IN SLVT
# Every cell between the clock ports and the spines (root and delay buffers,
# the divider registers and inverters, the muxes, their drive buffers, the
# test chain and the spine balance cells) takes its SLVT flavour. The levels
# below the spines are SLVT already. On R26's routed database this took
# clk_core's insertion at SS from 359.4 to 339.2 ps, clk_half's from 383.7
# to 352.8 ps, and the clk_core to clk_half spread from 62.5 to 44.3 ps,
# with the same wires. The hold passes that follow repair what it moves.
proc root_cells {} {
  set found [dict create]
  set stack {}
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_spine_* [$inst getName]]} {
      lappend stack [[$inst findITerm A] getNet]
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} {
        set inputs CLK
      } elseif {[string match u_clock_reset.u_*_mux.u_mux [$inst getName]]} {
        set inputs {A1 B1}
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs [[$input getMTerm] getName]
          }
        }
      }
      foreach input $inputs {
        set next [[$inst findITerm $input] getNet]
        if {$next ne "NULL"} {
          lappend stack $next
        }
      }
    }
  }
  return [dict values $found]
}

set report [open $flow_dir/reports/6_eco_root_swaps.rpt w]
set root_swaps 0
foreach inst [root_cells] {
  set from [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$from getName] -> base]} {
    continue
  }
  set to [$db findMaster ${base}SL]
  if {$to eq "NULL"} {
    error "eco apply: no SLVT flavour of [$from getName] for [$inst getName]"
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] ||
      [pin_shapes $from] ne [pin_shapes $to]} {
    error "eco apply: [$from getName] and [$to getName] differ in outline or pins"
  }
  $inst swapMaster $to
  puts $report "[$inst getName] [$from getName] [$to getName]"
  incr root_swaps
}
close $report
if {!$root_swaps} {
  error "eco apply: no clock root cell to swap"
}
puts "eco apply: $root_swaps clock root cells swapped to SLVT"

set after [routed_nets]
if {$after != $routed} {
  error "eco apply: $routed nets had wires before the swaps and $after after"
}
puts "eco apply: $count Vt swaps, $after routed nets kept"
write_db $flow_dir/6_eco_setup.odb
