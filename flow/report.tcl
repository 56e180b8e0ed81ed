# STAGE REPORT
# Cell count, slack at each loaded corner and the arrival spread of every
# clock. The divider registers are left out of clk_core, because their
# outputs are clocks. The flow loads one corner a session, as sign-off does.
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::flow_dir/reports/$stage.rpt w]

  set cells 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
      incr buffers
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report [format "cells           %d (taps, fill and decap aside), %d buffers" $cells $buffers]
  puts $report [format "cell area       %.1f um2" $cell_area]

  foreach corner $::loaded_corners {
    foreach {kind side} {setup max hold min} {
      puts $report [format "%-5s %-3s WNS %8.1f ps  TNS %10.1f ps" $kind $corner \
        [worst_slack -corner $corner -$side] \
        [total_negative_slack -corner $corner -$side]]
    }
  }

  # The arrivals here are the early ones, scaled back by the early derate. The mean that at_mean_arrival gives, which sets the port
  # budgets, is given beside them.
  puts $report "clock          corner   min    mean   max    spread  budget mean (ps, registers)"
  sta::worst_slack_cmd max
  foreach clock {clk_core clk_half clk_quarter clk_ring scan_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
      continue
    }
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
      set name [sta::get_full_name $pin]
      if {$clock eq "clk_core" && [regexp {^u_clock_reset\.(div_sync|u_divider|u_half_mux|u_quarter_mux)} $name]} {
        continue
      }
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
        lassign $key found corner
        if {$found eq $clock} {
          dict lappend times $corner [expr {1e12 * $time / 0.95}]
        }
      }
    }
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set budget [expr {[dict exists $means $corner] ? 1e12 * [dict get $means $corner] : 0.0}]
      puts $report [format "%-14s %-6s %6.1f %6.1f %6.1f %6.1f  %6.1f" $clock $corner $low $mean $high \
        [expr {$high - $low}] $budget]
    }
  }
  close $report

  report_clock_skew -setup >> $::flow_dir/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format end >> $::flow_dir/reports/$stage.rpt
  report_checks -path_delay min -group_path_count 5 -format end >> $::flow_dir/reports/$stage.rpt
  foreach corner $::loaded_corners {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -fields {slew cap fanout} -digits 1 >> $::flow_dir/reports/$stage.rpt
    }
  }
  puts [exec head -30 $::flow_dir/reports/$stage.rpt]
}
