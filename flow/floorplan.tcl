source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

read_kit
read_verilog $flow_dir/1_synth.v
link_design wfm_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# OUTLINE
# The outline is frozen at the size first derived from the synthesized area
# at 53 % utilization and an aspect of 1.3 (220.428 x 169.560 um, 37,375.8
# um2), so that a netlist change no longer moves it. The floorplan check
# fails when the synthesized cells and macros leave the utilization window
# inside this core.
set width_floor 200.0
set macro_edge_gap 14.0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is one row short of the die at the top and the bottom, so the
# outer supply rails lie inside the die and take their vias.
set site_width 0.054
set row_height 0.27
set die_width 220.428
set die_height 169.560
set core_top [format %.3f [expr {$die_height - $row_height}]]
if {$die_width < $width_floor} {
  error "die width $die_width um is below the $width_floor um floor of the macro band"
}

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width $core_top"
source $track_script

# MACRO BAND
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set tables [macros_of fakeram_256x64]
set banks [macros_of fakeram_256x128]
if {[llength $tables] != 2 || [llength $banks] != 8} {
  error "expected 2 descriptor tables and 8 banks, found [llength $tables] and [llength $banks]"
}

set macro_width 16.72
set bank_height 84.0
set table_height 42.0
set channel_width 7.0

# Rows are 0.27 um and M4 tracks 0.048 um, so the band starts on their common
# 2.16 um grid and every macro pin stays on track.
set band_grid 2.16
set band_bottom [snap [expr {($die_height - $bank_height) / 2.0}] $band_grid]
set band_top [expr {$band_bottom + $bank_height}]

# Table 0 serves engines 0 to 3 in the north strip. The tables do not abut:
# each has its lowest output pin 48 nm above its bottom edge on M4, the layer
# its outline blocks, so the north table's pin access met the south table's
# blockage in an M4 spacing marker in every run up to R22. The south table
# stands 0.432 um (nine M4 tracks) lower, in the south strip.
set table_gap 0.432
place_inst -name [lindex $tables 0] -location "0 [expr {$band_bottom + $table_height}]" -orientation MY -status FIRM
place_inst -name [lindex $tables 1] -location "0 [expr {$band_bottom - $table_gap}]" -orientation MY -status FIRM

# Each pair is MY, channel, R0, so both banks face their channel, and pairs
# stand back to back.
set channels [list [list $macro_width [expr {$macro_width + $channel_width}]]]
set x [expr {$macro_width + $channel_width}]
foreach {west east} $banks {
  place_inst -name $west -location "$x $band_bottom" -orientation MY -status FIRM
  set channel_west [expr {$x + $macro_width}]
  set x [expr {$channel_west + $channel_width}]
  lappend channels [list $channel_west $x]
  place_inst -name $east -location "$x $band_bottom" -orientation R0 -status FIRM
  set x [expr {$x + $macro_width}]
}
set east_column [expr {$die_width - $x}]
if {$east_column < $macro_edge_gap} {
  error "east column of $east_column um is narrower than $macro_edge_gap um"
}

# ROWS AND TAPS
set halo_x 1.0
set halo_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# CHANNEL MOUTHS
# Global placement would fill the strip rows right at each channel end,
# where the channel's request, write and read wires turn north and south.
# These blockages keep them free and are removed before detailed placement.
set mouth_depth 5.4
foreach channel $channels {
  lassign $channel west east
  foreach {bottom top} [list $band_top [expr {$band_top + $mouth_depth}] \
                           [expr {$band_bottom - $mouth_depth}] $band_bottom] {
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($east * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# PINS
# Pins are snapped to the nearest track, which the placer reports for each.
suppress_message PPL 70

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# An M6 pin in the row of a VDD and VSS strap pair makes pdngen cut the strap
# back to 72 nm from the pin's end, where the router cannot leave the pin
# without a spacing or end-of-line error. pdngen also shortens a strap that
# passes within about 0.1 um of a pin. Such a pin moves to the nearer side of
# the pair, the wide-metal spacing and one more track clear of it.
set strap_clearance [expr {0.072 + 0.064 + 0.016 + 0.032}] ;# spacing, track, half a pin, snap
set strap_row_bottom [expr {$row_height + $m6_strap_offset - $m6_strap_width / 2.0 - $strap_clearance}]
set strap_row_height [expr {2 * $m6_strap_width + $m6_strap_spacing + 2 * $strap_clearance}]

proc clear_of_straps {along} {
  set above [expr {$along - $::strap_row_bottom}]
  set inside [expr {$above - floor($above / $::m6_strap_pitch) * $::m6_strap_pitch}]
  if {$inside >= $::strap_row_height} {
    return $along
  }
  if {$inside < $::strap_row_height / 2.0} {
    return [expr {$along - $inside}]
  }
  return [expr {$along - $inside + $::strap_row_height}]
}

# Pins are spread evenly along one edge, the first of the list at start,
# and take the layers in turn.
proc place_edge_pins {pins edge layers start end} {
  set count [llength $pins]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$layer eq "M6"} {
      set along [clear_of_straps $along]
    }
    switch $edge {
      west  { set location "0 $along";                  set size {0.192 0.032} }
      east  { set location "$::die_width $along";       set size {0.192 0.032} }
      south { set location "$along 0";                  set size {0.032 0.192} }
      north { set location "$along $::die_height";      set size {0.032 0.192} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Commands in engine order from the top, engines 0 to 3 and the start strobe
# above the band, engines 4 to 7 below it.
set command_north {}
set command_south {}
for {set engine 0} {$engine < 8} {incr engine} {
  set group [concat [list "cmd_valid\[$engine\]"] [bus_bits cmd_data [expr {16 * $engine}] [expr {16 * $engine + 15}]] \
               [list "cmd_ready\[$engine\]"]]
  if {$engine < 4} {
    lappend command_north {*}$group
  } else {
    lappend command_south {*}$group
  }
}
lappend command_north cmd_start
set pin_margin 2.0
place_edge_pins [lreverse $command_north] west {M4 M6} [expr {$band_top + $pin_margin}] [expr {$die_height - $pin_margin}]
place_edge_pins [lreverse $command_south] west {M4 M6} $pin_margin [expr {$band_bottom - $pin_margin}]

# The descriptor tables cover M1 to M4 at the west edge beside the band, so
# these pins are on M6 only.
set beside_band [concat [bus_bits ring_in_data 0 7] ring_in_frame [bus_bits ring_out_data 0 7] ring_out_frame \
                   clk_ring rst_core_n rst_ring_n test_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
place_edge_pins [lreverse $beside_band] west {M6} [expr {$band_bottom + $pin_margin}] [expr {$band_top - $pin_margin}]

# Streams in channel order, channel 0 at the top.
set streams {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend streams "sample_valid\[$channel\]" {*}[bus_bits sample_data [expr {64 * $channel}] [expr {64 * $channel + 63}]]
}
place_edge_pins [lreverse $streams] east {M4 M6} $pin_margin [expr {$die_height - $pin_margin}]

# Result bus: each bit leaves the north edge at the x where it enters the
# south edge, over the descriptor tables and the engines.
set result_start 2.0
set result_pitch 0.192
set result_end [expr {$result_start + 257 * $result_pitch}]
place_edge_pins [concat [bus_bits result_in_data 0 255] result_in_valid] south {M5 M7} $result_start $result_end
place_edge_pins [concat [bus_bits result_out_data 0 255] result_out_valid] north {M5 M7} $result_start $result_end

set centre [expr {$die_width / 2.0}]
place_edge_pins {clk_core div_sync} south {M5} [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# REPORT
set report [open $flow_dir/reports/2_floorplan.rpt w]
puts $report [format "die             %.3f x %.3f um (ratio %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "macro band      y %.3f to %.3f um, east column %.3f um" $band_bottom $band_top $east_column]
puts $report [format "cell area       %.1f um2 at synthesis" $cell_area]
puts $report [format "macro area      %.1f um2" $macro_area]
puts $report [format "core            %.3f x %.3f um" $die_width [expr {$core_top - $row_height}]]
puts $report [format "utilization     %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($die_width * ($core_top - $row_height))}]]
close $report
puts [exec cat $flow_dir/reports/2_floorplan.rpt]

write_db $flow_dir/2_floorplan.odb
