set_units -time ps -capacitance fF

# QUERIES
# Every object is looked up through this proc, so that a name that matches
# nothing stops the run instead of leaving a constraint out.
proc existing {kind args} {
    set found {}
    foreach pattern $args {
        set matches [get_$kind -quiet $pattern]
        if {![llength $matches]} {
            error "constraints: no $kind match $pattern"
        }
        lappend found {*}$matches
    }
    return $found
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [existing lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [existing lib_cells */fakeram*]

# PORT ELECTRICALS
# The tile's timing model is written without the driving cell, which the
# model writer would count into every arc.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 5 [all_outputs]
