set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set input $flow_dir/6_final.odb
set output $flow_dir/6_final_readme.txt

# DATABASE
if {![file exists $input]} {
  error "missing database $input"
}
read_db $input
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GEOMETRY FILE
# One line per shape, in um: "box CLASS x0 y0 x1 y1 [label]" or
# "line CLASS x0 y0 x1 y1". flow/picture_readme.py draws them.
proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc box_line {class box {label ""}} {
  set line "box $class [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {$label ne ""} {
    append line " $label"
  }
  return $line
}

set file [open $output.new w]
puts $file [box_line die [$block getDieArea]]

# MACROS AND CELLS
# Fill, decap and tap cells have classes of their own (CORE SPACER, CORE
# WELLTAP) and are left out, so that the shading shows the logic.
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[regexp {^g_bank\W+(\d+)} $name -> index]} {
      set label "bank $index"
    } elseif {[regexp {^u_desc_table_([a-z]+)} $name -> side]} {
      set label "table $side"
    } else {
      error "macro $name is no bank and no descriptor table"
    }
    puts $file [box_line macro [$inst getBBox] $label]
    incr macros
  } elseif {[$master getType] eq "CORE"} {
    puts $file [box_line cell [$inst getBBox]]
    incr cells
  }
}
if {$macros != 10} {
  error "expected 10 macros, found $macros"
}

# CLOCK DOMAINS
# The domain of a clock net is found by walking its driver back through
# buffers, inverters and clock gates to a clock port or a clock mux.
set mux_domains {
  u_clock_reset.u_half_mux.u_mux clk_half
  u_clock_reset.u_quarter_mux.u_mux clk_quarter
  u_clock_reset.u_ring_mux.u_mux clk_ring
}
set domain_of_net {}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc passed_net {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_domain {net} {
  set name [$net getName]
  if {[dict exists $::domain_of_net $name]} {
    return [dict get $::domain_of_net $name]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_core clk_ring}} {
      set domain [$bterm getName]
    }
  }
  if {$domain eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    if {[dict exists $::mux_domains [$driver getName]]} {
      set domain [dict get $::mux_domains [$driver getName]]
    } else {
      set input [passed_net $driver]
      if {$input eq ""} {
        error "clock net $name is driven by [$driver getName], which is no buffer, inverter or clock gate"
      }
      set domain [net_domain $input]
    }
  }
  dict set ::domain_of_net $name $domain
  return $domain
}

# A load drives the tree on when one of its outputs is itself a clock net
# (buffers, clock gates and the clock muxes).
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

# CLOCK TREES
# One line from the driver of each clock net, or from its pin, to every load
# that passes the clock on. The fan-out to registers and macros is left out.
set tree_lines 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set domain [net_domain $net]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set start [centre [$driver getBBox]]
  } else {
    set start [centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [drives_clock $load]} {
      puts $file "line tree_$domain $start [centre [$load getBBox]]"
      incr tree_lines
    }
  }
}
close $file
file rename -force $output.new $output

set counts {}
foreach domain [dict values $domain_of_net] {
  dict incr counts $domain
}
puts "readme picture: $macros macros, $cells cells, $clock_nets clock nets ($counts), $tree_lines tree lines in $output"
