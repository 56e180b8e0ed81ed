# CLOCK PORTS
# Every arc is related to the port that its clock enters by. The divided
# clocks start at the bypass muxes, so their port is the one that clocks the
# divider registers behind the muxes.
proc model_clock_port {clock} {
  set found {}
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
      foreach master [get_property $pin clocks] {
        if {[get_name $master] ne [get_name $clock]} {
          lappend found [model_clock_port $master]
        }
      }
    }
  } else {
    foreach source [get_property $clock sources] {
      lappend found [get_full_name $source]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "timing model: clock [get_name $clock] leads back to the clock ports {$found}"
  }
  return [lindex $found 0]
}

set model_clock_ports {}
foreach clock [all_clocks] {
  dict set model_clock_ports [get_name $clock] [model_clock_port $clock]
}
puts "timing model: clock ports $model_clock_ports"

# PATH FIGURES
# Figures in ps from paths launched and captured by one clock, counted from
# the clock edge at the port. An input's setup figure is how long before
# that edge its data must arrive, and its hold figure how long after the edge
# it must stay. An output's figure is its data after the launching edge.
proc model_picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc model_launch {path_end} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
    error "timing model: no launching clock in the path tag [[$path_end path] tag]"
  }
  if {$mark ne "^"} {
    error "timing model: a path to [get_full_name [$path_end pin]] is launched on a falling edge of $clock"
  }
  return $clock
}

proc model_check_figure {path_end side} {
  set first [lindex [get_property $path_end points] 0]
  set data [expr {[model_picoseconds [$path_end data_arrival_time]] - [get_property $first arrival]}]
  set clock_delay [model_picoseconds [$path_end target_clk_delay]]
  set margin [model_picoseconds [$path_end margin]]
  if {$side eq "max"} {
    return [expr {$data - $clock_delay + $margin}]
  }
  return [expr {$clock_delay + $margin - $data}]
}

# Input figures of a group of ports as {port edge related}. A search lists
# only a few paths into each endpoint, so a group in which an endpoint
# reached that count is searched again port by port and edge by edge, where
# the path of least slack into an endpoint also has the largest figure.
proc model_input_figures {ports side {edge ""}} {
  set limit [expr {$edge eq "" ? 8 : 1}]
  set from [expr {$edge eq "" ? "-from" : "-${edge}_from"}]
  set figures {}
  set counts {}
  foreach path_end [find_timing_paths $from $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count $limit] {
    dict incr counts [get_full_name [$path_end pin]]
    if {![$path_end is_check]} {
      continue
    }
    set clock [get_name [$path_end target_clk]]
    if {[model_launch $path_end] ne $clock} {
      continue
    }
    set first [lindex [get_property $path_end points] 0]
    if {![regexp {^\S+ \S+ ([v^])} [$first tag] -> mark]} {
      error "timing model: no transition in the path tag [$first tag]"
    }
    set key [list [get_full_name [get_property $first pin]] [expr {$mark eq "^" ? "rise" : "fall"}] [dict get $::model_clock_ports $clock]]
    set figure [model_check_figure $path_end $side]
    if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
      dict set figures $key $figure
    }
  }
  if {$edge eq "" && [dict size $counts] && [tcl::mathfunc::max {*}[dict values $counts]] >= $limit} {
    set figures {}
    foreach port $ports {
      foreach edge {rise fall} {
        set figures [dict merge $figures [model_input_figures $port $side $edge]]
      }
    }
  }
  return $figures
}

# Output figures of one port and edge as {related}, the latest for max and
# the earliest for min.
proc model_output_figures {port edge side} {
  set figures {}
  foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 32 -endpoint_path_count 8] {
    if {![$path_end is_output_delay]} {
      continue
    }
    set clock [get_name [$path_end target_clk]]
    if {[model_launch $path_end] ne $clock} {
      continue
    }
    set figure [model_picoseconds [expr {[$path_end data_arrival_time] - [[sta::find_clock $clock] time rise]}]]
    set related [dict get $::model_clock_ports $clock]
    if {![dict exists $figures $related] || [tcl::mathfunc::$side $figure [dict get $figures $related]] == $figure} {
      dict set figures $related $figure
    }
  }
  return $figures
}

# PORTS
# An input's capacitance is its whole net inside the tile. An output's is 0,
# because the timer adds an output pin's capacitance to the load it drives,
# and the tables below already hold the tile's wire up to the pin. The supply
# ports have no timing and are left out.
set model_block [ord::get_db_block]
set model_scene [sta::cmd_scene]
set model_inputs {}
set model_outputs {}
set model_capacitance {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend model_inputs $name
    set net [get_nets -quiet [[[$model_block findBTerm $name] getNet] getName]]
    if {![llength $net]} {
      error "timing model: no net of the port $name"
    }
    dict set model_capacitance $name [expr {[$net capacitance $model_scene max] * 1e15}]
  } elseif {$direction eq "output"} {
    lappend model_outputs $name
    dict set model_capacitance $name 0
  } elseif {$direction ni {power ground}} {
    error "timing model: port $name is $direction"
  }
}
set model_start [clock seconds]

# INPUT ARCS
# Constraints as {port related check edge}, one value for each data
# transition of the table, searched by bus. The first cell behind nearly
# every data input is a hold buffer, whose delay follows the edge that the chip
# drives, so the constraints are tabled by that transition. It is assigned
# at the ports rather than set as a constraint, so that it never reaches the
# constraint file that flow/views.tcl writes later. A port that reaches
# registers only under a path delay exception (the resets) gets no arc.
set model_groups {}
foreach name $model_inputs {
  regexp {^([^[]+)} $name -> base
  dict lappend model_groups $base $name
}
set model_data_transitions {5 20 80 320}
set model_data_ports [all_inputs -no_clocks]
set model_constraints {}
set model_related {}
foreach transition $model_data_transitions {
  set_assigned_transition $transition $model_data_ports
  dict for {base names} $model_groups {
    foreach {check side} {setup max hold min} {
      dict for {key figure} [model_input_figures [get_ports $names] $side] {
        lassign $key name edge related
        dict lappend model_constraints [list $name $related $check $edge] $figure
        dict set model_related $name $related {}
      }
    }
  }
}
sta::remove_delay_slew_annotations
dict for {key values} $model_constraints {
  if {[llength $values] != [llength $model_data_transitions]} {
    error "timing model: [lindex $key 0] has [llength $values] of [llength $model_data_transitions] transitions for [lrange $key 1 end]"
  }
}
puts "timing model: [dict size $model_constraints] constraints, [expr {[clock seconds] - $model_start}] s"

# OUTPUT ARCS
# Delays and transitions as {port related side edge}, one value for each load
# of the table. A load set after the parasitics were reduced does not reach
# the reduced nets, which keep the earlier load, so the SPEF is read again at
# every load.
set model_spef $views/wfm_tile_$corner.spef
set model_loads {0.72 1.44 2.88 5.76 11.52 23.04 46.08}
set model_delays {}
set model_transitions {}
foreach load $model_loads {
  set_load $load [all_outputs]
  read_spef -corner $corner $model_spef
  foreach name $model_outputs {
    set port [get_ports $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict for {related figure} [model_output_figures $port $edge $side] {
          dict lappend model_delays [list $name $related $side $edge] $figure
          dict lappend model_transitions [list $name $related $side $edge] [get_property $port slew_${side}_$edge]
          dict set model_related $name $related {}
        }
      }
    }
  }
}
dict for {key values} $model_delays {
  if {[llength $values] != [llength $model_loads]} {
    error "timing model: [lindex $key 0] has [llength $values] of [llength $model_loads] loads for [lrange $key 1 end]"
  }
}
puts "timing model: [dict size $model_delays] clock-to-output tables, [expr {[clock seconds] - $model_start}] s"

# CLOCK TREE
# Earliest and latest arrival at a register or macro clock pin after each
# edge at the clock port, as {port side edge}.
set model_tree {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set key [list [dict get $model_clock_ports $clock] $side $edge]
        set latency [model_picoseconds [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {![dict exists $model_tree $key] || [tcl::mathfunc::$side $latency [dict get $model_tree $key]] == $latency} {
          dict set model_tree $key $latency
        }
      }
      $paths finish
    }
  }
}

# LIBRARIES
# The max library holds the latest clock-to-output tables and the min
# library the earliest, both with the same constraints. A chip reads them
# with read_liberty -max and -min at the corner.
proc model_values {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

proc model_write_pin {file name side indent} {
  set direction [expr {$name in $::model_inputs ? "input" : "output"}]
  puts $file "${indent}pin (\"$name\") {"
  puts $file "$indent  direction : $direction;"
  puts $file "$indent  capacitance : [format %.4f [dict get $::model_capacitance $name]];"

  # Clock tree
  if {[dict exists $::model_tree [list $name max rise]]} {
    puts $file "$indent  clock : true;"
    foreach tree_side {min max} {
      puts $file "$indent  timing () {"
      puts $file "$indent    timing_type : ${tree_side}_clock_tree_path;"
      puts $file "$indent    timing_sense : positive_unate;"
      foreach edge {rise fall} {
        puts $file "$indent    cell_$edge (scalar) { values (\"[model_values [dict get $::model_tree [list $name $tree_side $edge]]]\"); }"
      }
      puts $file "$indent  }"
    }
  }

  set related_ports {}
  if {[dict exists $::model_related $name]} {
    set related_ports [lsort [dict keys [dict get $::model_related $name]]]
  }

  # Setup and hold
  foreach related $related_ports {
    foreach check {setup hold} {
      if {![dict exists $::model_constraints [list $name $related $check rise]]
          && ![dict exists $::model_constraints [list $name $related $check fall]]} {
        continue
      }
      puts $file "$indent  timing () {"
      puts $file "$indent    related_pin : \"$related\";"
      puts $file "$indent    timing_type : ${check}_rising;"
      foreach edge {rise fall} {
        set key [list $name $related $check $edge]
        if {[dict exists $::model_constraints $key]} {
          puts $file "$indent    ${edge}_constraint (transition) { values (\"[model_values [dict get $::model_constraints $key]]\"); }"
        }
      }
      puts $file "$indent  }"
    }
  }

  # Clock to output
  foreach related $related_ports {
    if {![dict exists $::model_delays [list $name $related $side rise]]
        && ![dict exists $::model_delays [list $name $related $side fall]]} {
      continue
    }
    puts $file "$indent  timing () {"
    puts $file "$indent    related_pin : \"$related\";"
    puts $file "$indent    timing_type : rising_edge;"
    foreach edge {rise fall} {
      set key [list $name $related $side $edge]
      if {[dict exists $::model_delays $key]} {
        puts $file "$indent    cell_$edge (load) { values (\"[model_values [dict get $::model_delays $key]]\"); }"
        puts $file "$indent    ${edge}_transition (load) { values (\"[model_values [dict get $::model_transitions $key]]\"); }"
      }
    }
    puts $file "$indent  }"
  }
  puts $file "${indent}}"
}

proc model_write {path library side} {
  set kit [open [lindex [liberty_files $::corner {RVT} 0] 0]]
  set header [read $kit 4000]
  close $kit
  set die [$::model_block getDieArea]
  set microns [$::model_block getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]

  set file [open $path w]
  puts $file "library ($library) {"
  puts $file "  comment : \"$side library of the wfm_tile timing model at $::corner, written by flow/timing_model.tcl\";"
  puts $file "  delay_model : table_lookup;"
  puts $file "  time_unit : \"1ps\";"
  puts $file "  capacitive_load_unit (1,fF);"
  puts $file "  voltage_unit : \"1V\";"
  puts $file "  current_unit : \"1mA\";"
  puts $file "  pulling_resistance_unit : \"1kohm\";"
  puts $file "  leakage_power_unit : \"1pW\";"
  foreach attribute {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$attribute\\s*:\\s*(\[-0-9.\]+)" $header -> value]} {
      error "timing model: no $attribute in the kit's Liberty"
    }
    puts $file "  $attribute : $value;"
  }
  foreach edge {rise fall} {
    puts $file "  input_threshold_pct_$edge : 50;"
    puts $file "  output_threshold_pct_$edge : 50;"
    puts $file "  slew_lower_threshold_pct_$edge : 10;"
    puts $file "  slew_upper_threshold_pct_$edge : 90;"
  }
  puts $file "  slew_derate_from_library : 1.0;"
  puts $file "  lu_table_template (transition) {"
  puts $file "    variable_1 : constrained_pin_transition;"
  puts $file "    index_1 (\"[model_values $::model_data_transitions]\");"
  puts $file "  }"
  puts $file "  lu_table_template (load) {"
  puts $file "    variable_1 : total_output_net_capacitance;"
  puts $file "    index_1 (\"[model_values $::model_loads]\");"
  puts $file "  }"

  # Buses
  set buses {}
  set singles {}
  foreach name [concat $::model_inputs $::model_outputs] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend singles $name
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer -decreasing $bits]
    puts $file "  type ($base) {"
    puts $file "    base_type : array;"
    puts $file "    data_type : bit;"
    puts $file "    bit_width : [llength $bits];"
    puts $file "    bit_from : [lindex $bits 0];"
    puts $file "    bit_to : [lindex $bits end];"
    puts $file "  }"
  }

  # Cell
  puts $file "  cell (wfm_tile) {"
  puts $file "    area : [format %.3f $area];"
  puts $file "    is_macro_cell : true;"
  foreach name [lsort $singles] {
    model_write_pin $file $name $side "    "
  }
  dict for {base bits} $buses {
    set direction [expr {"$base\[[lindex $bits 0]\]" in $::model_inputs ? "input" : "output"}]
    puts $file "    bus ($base) {"
    puts $file "      bus_type : $base;"
    puts $file "      direction : $direction;"
    foreach bit [lsort -integer -decreasing $bits] {
      model_write_pin $file "$base\[$bit\]" $side "      "
    }
    puts $file "    }"
  }
  puts $file "  }"
  puts $file "}"
  close $file
}

model_write $views/wfm_tile_$corner.lib wfm_tile_$corner max
model_write $views/wfm_tile_${corner}_min.lib wfm_tile_${corner}_min min
puts "timing model: written, [expr {[clock seconds] - $model_start}] s"
