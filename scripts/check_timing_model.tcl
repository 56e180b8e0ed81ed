source flow/settings.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set report_file $::env(REPORT)

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}

# SAMPLED PORTS
# One command bit per engine, both ends of every stream channel, every 64th
# bit of the result bus, and each single-bit port of the interfaces.
set sample {}
foreach bit {0 16 32 48 64 80 96 112 127} {
  lappend sample commands "cmd_data\[$bit\]"
}
foreach port {cmd_valid[0] cmd_valid[7] cmd_start cmd_ready[0] cmd_ready[7]} {
  lappend sample commands $port
}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend sample streams "sample_data\[[expr {64 * $channel}]\]" streams "sample_data\[[expr {64 * $channel + 63}]\]"
}
lappend sample streams sample_valid\[0\] streams sample_valid\[7\]
foreach bit {0 64 128 192 255} {
  lappend sample result_in "result_in_data\[$bit\]" result_out "result_out_data\[$bit\]"
}
lappend sample result_in result_in_valid result_out result_out_valid
lappend sample div_sync div_sync
foreach port {ring_in_data[0] ring_in_data[7] ring_in_frame ring_out_data[0] ring_out_data[7] ring_out_frame} {
  lappend sample ring $port
}

# KIT
suppress_msg 1212
define_corners $corner
foreach lib [liberty_files $corner {LVT RVT SLVT} [expr {$view eq "flat"}]] {
  require_file $lib
  read_liberty -corner $corner $lib
}

# DESIGN
# The model is read as the chip would read it: its max library (MODEL) and
# min library (MODEL_MIN), one instance in a wrapper, the clocks on its clock
# pins, and each input driven by the BUFx2 and each output loaded with the
# 5 fF of the tile's constraints. The wrapper sets no derate, so that every
# figure is the model's own.
if {$view eq "model"} {
  set model $::env(MODEL)
  set model_min $::env(MODEL_MIN)
  require_file $model
  require_file $model_min
  read_liberty -corner $corner -max $model
  set cell [get_lib_cells -quiet */wfm_tile]
  if {[llength $cell] != 1} {
    error "$model holds no single cell wfm_tile"
  }
  read_liberty -corner $corner -min $model_min
  if {[llength [get_lib_cells -quiet */wfm_tile]] != 2} {
    error "$model_min holds no single cell wfm_tile"
  }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  set wrapper [file rootname $report_file]_wrapper.v
  set file [open $wrapper w]
  puts $file "module wfm_tile_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  wfm_tile u_tile ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design wfm_tile_wrapper

  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
  set data_inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock clk_core $data_inputs
  set_input_delay 0 -clock clk_ring -add_delay $data_inputs
  set_output_delay 0 -clock clk_core [all_outputs]
  set_output_delay 0 -clock clk_ring -add_delay [all_outputs]
  set source "$model $model_min"
} elseif {$view eq "flat"} {
  set netlist $::env(NETLIST)
  set spef $::env(SPEF)
  set sdc $::env(SDC)
  foreach path [list $netlist $spef $sdc] {
    require_file $path
  }
  read_verilog $netlist
  link_design wfm_tile
  read_spef -corner $corner $spef
  read_sdc $sdc
  set source "$netlist $spef $sdc"
} else {
  error "VIEW must be model or flat, not $view"
}

# ARCS
# Every figure is taken from the external launch at the driving cell's input
# and from the clock edge at the source, so the port budgets drop out and
# both views count the same driver. An input's setup figure is how long
# before the capturing clock edge the data must be launched, and its hold
# figure how long after it the data must stay. An output's figures are the
# latest and earliest data after the launching clock edge.
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Only paths launched and captured by one clock are taken. The points of a
# path between two clocks count from the launching clock's first edge, its
# arrival from the edge that the timer shifted it to.
proc launching_clock {path_end} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
    error "no launching clock in the path tag [[$path_end path] tag]"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc arc_figure {port direction side} {
  set figures {}
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 8 -endpoint_path_count 4]
  } else {
    set path_ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 8 -endpoint_path_count 4]
  }
  foreach path_end $path_ends {
    set clock [get_name [$path_end target_clk]]
    lassign [launching_clock $path_end] launch edge
    if {$launch ne $clock} {
      continue
    }
    set arrival [picoseconds [$path_end data_arrival_time]]
    if {$direction eq "input"} {
      if {![$path_end is_check]} {
        continue
      }
      set first [lindex [get_property $path_end points] 0]
      if {[get_full_name [get_property $first pin]] ne $port} {
        error "path from $port starts at [get_full_name [get_property $first pin]]"
      }
      set data [expr {$arrival - [get_property $first arrival]}]
      if {$side eq "max"} {
        set figure [expr {$data - [picoseconds [$path_end target_clk_delay]] + [picoseconds [$path_end margin]]}]
      } else {
        set figure [expr {[picoseconds [$path_end target_clk_delay]] + [picoseconds [$path_end margin]] - $data}]
      }
    } else {
      if {![$path_end is_output_delay]} {
        continue
      }
      set figure [expr {$arrival - [picoseconds [[sta::find_clock $launch] time $edge]]}]
    }
    lappend figures [list $figure $clock]
  }
  if {![llength $figures]} {
    return none
  }
  set order [expr {$direction eq "output" && $side eq "min" ? "-increasing" : "-decreasing"}]
  return [lindex [lsort -real -index 0 $order $figures] 0]
}

# REPORT
set lines [list "view $view corner $corner source $source"]
foreach {interface port} $sample {
  set object [get_ports -quiet $port]
  if {![llength $object]} {
    lappend lines "port $interface $port missing"
    continue
  }
  set direction [get_property $object direction]
  set checks [expr {$direction eq "input" ? {setup max hold min} : {max max min min}}]
  foreach {check side} $checks {
    set figure [arc_figure $port $direction $side]
    if {$figure eq "none"} {
      lappend lines "arc $interface $port $check none"
    } else {
      lappend lines [format "arc %s %s %s %.2f %s" $interface $port $check {*}$figure]
    }
  }
}
lappend lines "end $view $corner [expr {[llength $sample] / 2}]"

set file [open $report_file.new w]
puts $file [join $lines \n]
close $file
file rename -force $report_file.new $report_file
puts [join $lines \n]
