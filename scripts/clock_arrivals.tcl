source flow/settings.tcl
set input $::env(CHECK_DB)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set report_file $::env(REPORT)

# LIMITS
# Picoseconds, from the targets of the requirements. Insertion is judged in
# mode func, where the three synchronous clocks exist by name.
set skew_limit 80.0
set crossing_limit 80.0
set insertion_limits {clk_core 350.0 clk_half 420.0 clk_quarter 420.0}
set synchronous {clk_core clk_half clk_quarter}

# DESIGN
# One corner per session. With several corners loaded, a divided clock gets
# the slow corner's latency up to its divider at the fast corner too.
if {![file exists $input]} {
  error "missing database $input"
}
suppress_message STA 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
source constraints/wfm_tile_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so in shift the FIFO slot registers would have no clock arrival. The
# test enable of every gate is held at 0 here instead, which leaves the same
# clock arcs in place.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*" *] -filter "name==SE"]
  if {[llength $gate_enables]} {
    set_case_analysis 0 $gate_enables
  }
}

# PARASITICS
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "missing parasitics $spef"
  }
  if {[file mtime $spef] < [file mtime $input]} {
    error "parasitics $spef are older than $input"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  # Clock nets are routed on M5 to M7, so they are estimated with M5 rather
  # than the platform's clock wire, which is about two and a half times as
  # resistive.
  source $rc_script
  set_wire_rc -clock -layer $clock_layer_bottom
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# CLOCK DOMAINS
# The functional domain of a sink is found by walking its clock net back
# through buffers, inverters and clock gates to a clock port or a bypass mux,
# so that it is the same in both modes.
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

# The net that a buffer, an inverter or a clock gate passes on, or "" for
# any other cell.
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

# ROOT BRANCH
# The divider registers are clocked from the first root buffer, ahead of the
# matching delay of the core tree, and their outputs are clocks, so they are
# left out of every figure. The div_sync register and the divider's reset
# synchronizer share that branch and feed only the divider, so no timed path
# joins them to the main tree, and they are left out with it. Each divider
# register is found as the register behind the functional leg of its mux.
set root_branch {}
foreach mux {u_clock_reset.u_half_mux.u_mux u_clock_reset.u_quarter_mux.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no clock mux $mux"
  }
  set driver [net_driver [[$inst findITerm A1] getNet]]
  while {$driver ne "" && ![[$driver getMaster] isSequential]} {
    set input [passed_net $driver]
    if {$input eq ""} {
      error "the functional leg of $mux passes through [$driver getName], which is no buffer or inverter"
    }
    set driver [net_driver $input]
  }
  if {$driver eq ""} {
    error "no register drives the functional leg of $mux"
  }
  lappend root_branch [$driver getName]
}
foreach pattern {u_clock_reset.div_sync_sampled* u_clock_reset.u_divider_reset_sync.*} {
  set found 0
  foreach inst [$block getInsts] {
    # The tree stage's tie cells take their load's name, so only registers count.
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend root_branch [$inst getName]
      incr found
    }
  }
  if {!$found} {
    error "no register matches $pattern"
  }
}

# ARRIVALS
# The arrival of the rising edge of the mode's clock at every register and
# macro clock pin, from the clock's source, midway between the early and the
# late arrival. That takes the 5 % derates out, as in the latencies that
# signoff reports. For a divided clock the source is the clk_core pin,
# because OpenSTA adds the latency up to the mux.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - name] || $name ne $clock} {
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
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

set sinks {}
set clock_pin_of {}
set excluded 0
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [$pin instance]]
  if {$inst in $root_branch} {
    incr excluded
    continue
  }
  set domain [net_domain [[sta::sta_to_db_pin $pin] getNet]]
  set clock [expr {$mode eq "shift" ? "scan_clk" : $domain}]
  set arrival [clock_arrival $pin $clock]
  if {$arrival eq ""} {
    error "$clock has no propagated arrival at [get_full_name $pin]"
  }
  dict set sinks [get_full_name $pin] [list $domain $clock $arrival]
  dict set clock_pin_of $inst [get_full_name $pin]
}
if {$excluded != [llength $root_branch]} {
  error "the root branch has [llength $root_branch] registers, of which $excluded were found among the registers"
}

set report [open $report_file.new w]

# SKEW
set groups {}
dict for {pin sink} $sinks {
  dict lappend groups [lindex $sink 1] [list [lindex $sink 2] $pin]
}
dict for {clock members} $groups {
  set members [lsort -real -index 0 $members]
  set early [lindex $members 0]
  set late [lindex $members end]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts $report [format "skew %s %s %s %.1f %.0f %d %s %s" $mode $corner $clock $skew $skew_limit \
    [llength $members] [lindex $early 1] [lindex $late 1]]
}

# INSERTION DELAY
if {$mode eq "func"} {
  dict for {clock limit} $insertion_limits {
    if {![dict exists $groups $clock]} {
      error "$clock reaches no register"
    }
    set late [lindex [lsort -real -index 0 [dict get $groups $clock]] end]
    puts $report [format "insertion %s %s %s %.1f %.0f %d %s" $mode $corner $clock [lindex $late 0] $limit \
      [llength [dict get $groups $clock]] [lindex $late 1]]
  }
}

# CROSSING SPREAD
# Every register or macro input on one of the synchronous clocks is traced
# back through enabled timing arcs to the registers that launch into it. A
# launch register on another of those clocks makes a crossing pair, whose
# spread is the difference of the two clock arrivals.
set endpoints {}
foreach pin [all_registers -data_pins] {
  dict lappend endpoints [get_full_name [$pin instance]] $pin
}
set worst {}
set pairs {}
dict for {inst pins} $endpoints {
  if {![dict exists $clock_pin_of $inst]} {
    continue
  }
  set capture_pin [dict get $clock_pin_of $inst]
  lassign [dict get $sinks $capture_pin] capture_domain - capture_arrival
  if {$capture_domain ni $synchronous} {
    continue
  }
  foreach start [get_fanin -to $pins -startpoints_only -trace_arcs enabled] {
    set launch_pin [get_full_name $start]
    if {![dict exists $sinks $launch_pin]} {
      continue
    }
    lassign [dict get $sinks $launch_pin] launch_domain - launch_arrival
    if {$launch_domain eq $capture_domain || $launch_domain ni $synchronous} {
      continue
    }
    set key $launch_domain>$capture_domain
    dict incr pairs $key
    set spread [expr {abs($launch_arrival - $capture_arrival)}]
    if {![dict exists $worst $key] || $spread > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $spread $launch_pin $capture_pin]
    }
  }
}
if {![dict size $pairs]} {
  error "no crossing between the synchronous clocks was found"
}
foreach launch $synchronous {
  foreach capture $synchronous {
    if {$launch eq $capture} {
      continue
    }
    set key $launch>$capture
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] spread launch_pin capture_pin
      puts $report [format "crossing %s %s %s %.1f %.0f %d %s %s" $mode $corner $key $spread $crossing_limit \
        [dict get $pairs $key] $launch_pin $capture_pin]
    } else {
      puts $report "crossing $mode $corner $key none"
    }
  }
}

puts $report "end $mode $corner [dict size $sinks] sinks, [llength $root_branch] root branch registers left out"
close $report
file rename -force $report_file.new $report_file
puts [exec cat $report_file]
