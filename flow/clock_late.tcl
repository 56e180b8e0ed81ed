# LATE CLOCK BRANCHES ON THE ECO DATABASE
# Chooses the clock cells that flow/finish.tcl swaps to SLVT: every LVT or RVT
# buffer and clock gate between a spine and a register whose clock arrives
# within 5 ps of its insertion target at SS, in mode func. The tree stage
# leaves LVT balance buffers and slot clock gates below the spines, and on
# R36's ECO database they put 56 clk_core sinks over 350 ps (latest 356.2 ps).
# The swaps keep every outline, pin and wire, so they are made in finish.tcl
# on the routed database, which this session does not write.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit SS
read_db $flow_dir/6_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $rc_script

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_clock_late.spef
read_spef -corner SS $flow_dir/6_clock_late.spef
read_constraints func
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd max

# ARRIVALS
# The mean of the early and late arrival, as the insertion check of the
# project's clock check reads it.
set margin 5.0
set targets {clk_core 350.0 clk_half 420.0 clk_quarter 420.0}

proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - name]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $name $side]} {
        set time [tcl::mathfunc::$side [dict get $found $name $side] $time]
      }
      dict set found $name $side $time
    }
    $paths finish
  }
  set means {}
  dict for {name sides} $found {
    if {[dict size $sides] == 2} {
      dict set means $name [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
    }
  }
  return $means
}

set late_pins {}
set latest [dict create]
foreach pin [all_registers -clock_pins] {
  dict for {clock arrival} [clock_arrivals $pin] {
    if {![dict exists $targets $clock]} {
      continue
    }
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
    if {$arrival > [dict get $targets $clock] - $margin} {
      lappend late_pins [sta::sta_to_db_pin $pin]
    }
  }
}

# CELLS ON THE LATE BRANCHES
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

set swaps [dict create]
foreach iterm $late_pins {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match clkbuf_spine_* [$driver getName]]} {
      break
    }
    set master [$driver getMaster]
    if {![regexp {^((BUF|ICG)x\w+_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
      if {![regexp {^(BUF|ICG)x} [$master getName]]} {
        break
      }
    } elseif {![dict exists $swaps [$driver getName]]} {
      set to [$db findMaster ${base}SL]
      if {$to eq "NULL" || [$master getWidth] != [$to getWidth] || [pin_shapes $master] ne [pin_shapes $to]} {
        error "clock late: no SLVT twin of [$master getName] with its outline and pins"
      }
      dict set swaps [$driver getName] [list [$master getName] [$to getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}

set file [open $flow_dir/6_clock_late_swaps.txt w]
dict for {name change} $swaps {
  puts $file [list $name {*}$change]
}
close $file
set report [open $flow_dir/reports/6_clock_late.rpt w]
dict for {clock arrival} $latest {
  puts $report [format "latest %s %.1f ps, target %.0f ps" $clock $arrival [dict get $targets $clock]]
}
puts $report "[llength $late_pins] sinks within $margin ps of their target, [dict size $swaps] clock cells to swap to SLVT"
close $report
puts "clock late: [llength $late_pins] late sinks, [dict size $swaps] clock cells to swap"
