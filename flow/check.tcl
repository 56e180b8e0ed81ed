source flow/settings.tcl
set mode $::env(MODE)
set input $::env(CHECK_INPUT)
set stage [file rootname [file tail $input]]
set report_file $flow_dir/reports/check_${stage}_$mode.rpt
file mkdir $flow_dir/reports

set failures {}

# DESIGN
if {[file extension $input] eq ".odb"} {
    read_db $input
    suppress_message STA 1212
    foreach lib [liberty_files SS] {
        read_liberty $lib
    }
} else {
    read_kit SS
    read_verilog $input
    link_design $design
}
set block [ord::get_db_block]

# CONSTRAINTS
# While the constraints are read, every query that is not marked -quiet must
# match something, whether or not the file checks it itself.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY [lindex $args end] matches nothing"
        }
        return $found
    }]
}
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints_dir/wfm_tile_$mode.sdc
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which leaves the gated registers untimed in shift. The check holds the
# test enable of the gates at 0 instead, which times the same clock arcs.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==SE"]
}

# TIMING SETUP
sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
    lappend failures "check_setup in mode $mode:\n$setup_problems"
}

# MACROS
if {[file extension $input] eq ".odb"} {
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend failures "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend failures "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "macro $name at ($x, $y) is off the $grid unit manufacturing grid"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "macros [$first getName] and [$second getName] overlap"
            }
        }
    }

    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        lappend failures "$unplaced instances are not placed"
    }

    # SUPPLIES
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} {
                    lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
                }
            }
        }
    }
    if {$unconnected > 10} {
        lappend failures "[expr {$unconnected - 10}] more supply pins have no net"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            lappend failures "supply net $net is missing"
        } elseif {[catch {check_power_grid -net $net} message]} {
            lappend failures "check_power_grid on $net: $message"
        }
    }
}

# REPORTS
set report [open $report_file w]
puts $report "check of $input in mode $mode"
puts $report [expr {[llength $failures] ? "FAIL\n[join $failures \n]" : "PASS"}]
close $report
report_clock_properties >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -format end -to [all_registers -data_pins] >> $report_file
report_checks -path_delay max -fields {fanout cap slew} >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file

if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] check failures in mode $mode, see $report_file"
}
puts "check of $input in mode $mode passed"
