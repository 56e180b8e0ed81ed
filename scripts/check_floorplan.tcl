source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

set failures 0
set checks 0

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc open_block {path} {
  if {![file exists $path]} {
    error "missing database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Overlap of two boxes given as {x0 y0 x1 y1}, in database units.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# LIMITS
set utilization_target 53.0
set utilization_tolerance 0.5
set aspect_target 1.3
set aspect_tolerance 0.01
set width_floor 200.0
set channel_width 7.0
set edge_gap 14.0
set halo 1.0
set chain_count 16
set top_signal_layer 7

# FLOORPLAN
set floorplan [open_block $flow_dir/2_floorplan.odb]
set dbu [$floorplan getDbUnitsPerMicron]
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set synthesized 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} {
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $synthesized / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f %% of the core at floorplan, cells at synthesis and macros (%.1f +- %.1f)" \
     $utilization $utilization_target $utilization_tolerance]

set aspect [expr {$die_width / $die_height}]
result die_ratio [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, ratio %.4f (%.2f +- %.2f)" $die_width $die_height $aspect $aspect_target $aspect_tolerance]
result die_width [expr {$die_width >= $width_floor}] [format "%.3f um (at least %.1f)" $die_width $width_floor]

# MACRO BAND
set placed [open_block $flow_dir/4_place.odb]
set macro_insts [macros_of $placed]
set band_bottom 1e12
set band_top -1e12
set west_edges {}
foreach inst $macro_insts {
  lassign [box_of $inst] x0 y0 x1 y1
  set band_bottom [expr {min($band_bottom, $y0)}]
  set band_top [expr {max($band_top, $y1)}]
  lappend west_edges [list $inst $x0 $x1]
}
set west_edges [lsort -integer -index 1 $west_edges]
result macro_count [expr {[llength $macro_insts] == 10}] "[llength $macro_insts] macros (10)"

set banks_bottom {}
set banks_top {}
foreach inst $macro_insts {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks_bottom [[$inst getBBox] yMin]
    lappend banks_top [[$inst getBBox] yMax]
  }
}
result one_band [expr {[llength [lsort -unique $banks_bottom]] == 1 && [llength [lsort -unique $banks_top]] == 1}] \
  [format "banks span y %.3f to %.3f um" [um $band_bottom] [um $band_top]]

# Channels are the gaps between neighbouring macros in the band.
set channels {}
set columns {}
foreach entry $west_edges {
  lassign $entry inst x0 x1
  if {[llength $columns] && [lindex $columns end 1] >= $x0} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
  } else {
    lappend columns [list $x0 $x1]
  }
}
for {set index 1} {$index < [llength $columns]} {incr index} {
  lappend channels [list [lindex $columns [expr {$index - 1}] 1] [lindex $columns $index 0]]
}
set widths {}
set channels_ok [expr {[llength $channels] == 5}]
foreach channel $channels {
  set width [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
  lappend widths [format %.3f $width]
  if {abs($width - $channel_width) > 0.01} {
    set channels_ok 0
  }
}
result channels $channels_ok "[llength $channels] channels of $widths um (5 of $channel_width)"

set bad_orientation {}
set bad_facing {}
set bad_edge {}
foreach inst $macro_insts {
  set orient [$inst getOrient]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    lappend bad_orientation "[$inst getName] $orient"
    continue
  }

  # The kit's macros have every signal pin on the west edge in R0.
  set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
  set facing 0
  foreach channel $channels {
    if {$pin_x == [lindex $channel 0] || $pin_x == [lindex $channel 1]} {
      set facing 1
    }
  }
  if {!$facing} {
    lappend bad_facing "[$inst getName] $orient"
  }

  foreach gap [list [expr {$x0 - [$die xMin]}] [expr {[$die xMax] - $x1}] \
                 [expr {$y0 - [$die yMin]}] [expr {[$die yMax] - $y1}]] {
    if {$gap != 0 && [um $gap] < $edge_gap} {
      lappend bad_edge "[$inst getName] [format %.3f [um $gap]] um"
    }
  }
}
result macro_orientation [expr {![llength $bad_orientation]}] "R0 or MY only [join $bad_orientation {, }]"
result macro_pins_to_channel [expr {![llength $bad_facing]}] "pin edge on a channel [join $bad_facing {, }]"
result macro_edge_gap [expr {![llength $bad_edge]}] "flush with the edge or $edge_gap um from it [join $bad_edge {, }]"

# KEEP-OUTS
# The channel mouths are checked on the global placement, before the flow
# releases them for legalization.
set global [open_block $flow_dir/4_1_global.odb]
set mouths {}
foreach channel $channels {
  lassign $channel x0 x1
  lappend mouths [list $x0 $band_top $x1 [expr {$band_top + 1}]] [list $x0 [expr {$band_bottom - 1}] $x1 $band_bottom]
}
set covered 0
set blockages {}
foreach blockage [$global getBlockages] {
  lappend blockages [box_of $blockage]
}
foreach mouth $mouths {
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [lindex $mouth 0] && $bx1 >= [lindex $mouth 2] && [overlaps $mouth $blockage]} {
      incr covered
      break
    }
  }
}
result mouth_blockages [expr {[llength $mouths] && $covered == [llength $mouths]}] \
  "$covered of [llength $mouths] channel mouths blocked at global placement"

set intruders {}
foreach inst [$global getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  set box [box_of $inst]
  foreach blockage $blockages {
    if {[overlaps $box $blockage]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result mouth_clear [expr {![llength $intruders]}] \
  "[llength $intruders] cells in the channel mouths at global placement [lrange $intruders 0 4]"

set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
set halos {}
foreach inst $macro_insts {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of $inst]
  foreach area $halos {
    if {[overlaps $box $area]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result macro_halo [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# PINS
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 == [$::die xMin]} { return west }
  if {$x1 == [$::die xMax]} { return east }
  if {$y0 == [$::die yMin]} { return south }
  if {$y1 == [$::die yMax]} { return north }
  return inside
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

set misplaced {}
set high_layers {}
set pin_box [dict create]
set pin_layer [dict create]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  set layer [$shape getTechLayer]
  dict set pin_box $name $box
  dict set pin_layer $name [$layer getName]
  if {[$layer getRoutingLevel] > $top_signal_layer} {
    lappend high_layers "$name [$layer getName]"
  }

  set edge [edge_of $box]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set beside_band [expr {$y > $band_bottom && $y < $band_top}]
  set bit [bit_of $name]
  switch -glob $name {
    cmd_data* { set want west; set place [expr {$bit / 16 < 4 ? "north" : "south"}] }
    cmd_valid* - cmd_ready* { set want west; set place [expr {$bit < 4 ? "north" : "south"}] }
    cmd_start { set want west; set place outside }
    ring_* - clk_ring - rst_* - test_mode - scan_* { set want west; set place band }
    sample_* { set want east; set place any }
    result_in_* { set want south; set place any }
    result_out_* { set want north; set place any }
    clk_core - div_sync { set want south; set place centre }
    default { set want unknown; set place any }
  }
  set ok [expr {$edge eq $want}]
  switch $place {
    north { set ok [expr {$ok && $y >= $band_top}] }
    south { set ok [expr {$ok && $y <= $band_bottom}] }
    outside { set ok [expr {$ok && !$beside_band}] }
    band { set ok [expr {$ok && $beside_band}] }
    centre { set ok [expr {$ok && abs($x - $centre) <= 0.05 * [$die dx]}] }
  }
  if {!$ok} {
    lappend misplaced "$name on $edge"
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] ports off their edge or place [lrange $misplaced 0 4]"

# Streams leave in channel order, channel 0 at the top.
set lowest [dict create]
set highest [dict create]
set wrong_layer {}
dict for {name box} $pin_box {
  if {![string match sample_* $name]} {
    continue
  }
  set channel [expr {[string match sample_data* $name] ? [bit_of $name] / 64 : [bit_of $name]}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  if {![dict exists $lowest $channel] || $y < [dict get $lowest $channel]} {
    dict set lowest $channel $y
  }
  if {![dict exists $highest $channel] || $y > [dict get $highest $channel]} {
    dict set highest $channel $y
  }
  if {[dict get $pin_layer $name] ni {M4 M6}} {
    lappend wrong_layer $name
  }
}
set in_order [expr {[dict size $lowest] == 8}]
for {set channel 1} {$channel < 8 && $in_order} {incr channel} {
  if {[dict get $highest $channel] >= [dict get $lowest [expr {$channel - 1}]]} {
    set in_order 0
  }
}
result stream_order $in_order "[dict size $lowest] stream channels, each below the one before"
result stream_layers [expr {![llength $wrong_layer]}] "sample pins on M4 and M6 [lrange $wrong_layer 0 4]"

# The result bus crosses the block straight, over the west end.
set apart {}
set east_limit [expr {[$die xMin] + [$die dx] / 3.0}]
dict for {name box} $pin_box {
  if {![string match result_in_* $name]} {
    continue
  }
  set partner [string map {result_in_ result_out_} $name]
  if {![dict exists $pin_box $partner]} {
    lappend apart "$partner missing"
    continue
  }
  set x_in [expr {[lindex $box 0] + [lindex $box 2]}]
  set other [dict get $pin_box $partner]
  set x_out [expr {[lindex $other 0] + [lindex $other 2]}]
  if {$x_in != $x_out || [lindex $box 2] > $east_limit} {
    lappend apart $name
  }
}
result result_band [expr {![llength $apart]}] \
  "[llength $apart] result bits not at one x in the west third [lrange $apart 0 4]"

# ROUTING LAYERS
set signal_top [[[$placed getTech] findLayer $signal_layer_top] getRoutingLevel]
set clock_top [[[$placed getTech] findLayer $clock_layer_top] getRoutingLevel]
result settings_layers [expr {$signal_top <= $top_signal_layer && $clock_top <= $top_signal_layer}] \
  "signals up to $signal_layer_top, clocks up to $clock_layer_top (M$top_signal_layer at most)"
result pin_layers [expr {![llength $high_layers]}] "signal pins up to M$top_signal_layer [lrange $high_layers 0 4]"

# SCAN CHAINS
# Chains are traced through the placed netlist, from each scan_in port
# through SI and QN, across any buffer that repair put on the way.
read_kit
read_db $flow_dir/4_place.odb
read_sdc constraints/wfm_tile_func.sdc
set block [ord::get_db_block]

set domain_of {}
foreach clock {clk_half clk_quarter clk_ring} {
  foreach sta_inst [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain_of [[sta::sta_to_db_inst $sta_inst] getName] $clock
  }
}
foreach sta_inst [all_registers -clock clk_core -edge_triggered -cells] {
  set name [[sta::sta_to_db_inst $sta_inst] getName]
  if {![dict exists $domain_of $name]} {
    dict set domain_of $name clk_core
  }
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Every scan input and port reached from a net, through buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list inst $inst]
    } elseif {[is_buffer $inst]} {
      set found [concat $found [scan_loads [[$inst getFirstOutput] getNet]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set chain_problems {}
set chained [dict create]
set chains_found 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend chain_problems "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $index forks or stops after [expr {$last eq {} ? {its port} : $last}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        lappend chain_problems "chain $index ends on $target"
      } elseif {$length == 0} {
        lappend chain_problems "chain $index is empty"
      } else {
        incr chains_found
      }
      break
    }
    set last [$target getName]
    if {[dict exists $chained $last]} {
      lappend chain_problems "$last is in two chains"
      break
    }
    dict set chained $last $index
    incr length
    if {[dict exists $domain_of $last]} {
      lappend clocks [dict get $domain_of $last]
    } else {
      lappend clocks none
    }
    set net [[$target findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1 || $clocks eq "none"} {
    lappend chain_problems "chain $index spans clocks $clocks"
  }
  if {[string match *_sync.* $last]} {
    lappend chain_problems "chain $index ends on synchronizer stage $last"
  }
  puts "      chain $index: $length registers on $clocks"
}

set left_out 0
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_sync.* $name] && [dict exists $chained $name]} {
    incr synchronizers
  }
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained $name]} {
    incr left_out
  }
}
result scan_chains [expr {$chains_found == $chain_count && ![llength $chain_problems]}] \
  "$chains_found of $chain_count chains traced, [dict size $chained] registers [lrange $chain_problems 0 4]"
result scan_single_clock [expr {![llength [lsearch -all -glob $chain_problems *clocks*]]}] "one functional clock per chain"
result scan_coverage [expr {$left_out == 0}] "$left_out scan registers outside every chain"
result scan_synchronizers [expr {$synchronizers == 0}] "$synchronizers synchronizer stages in a chain"

puts [format "%d checks, %d failed" $checks $failures]
if {$failures} {
  exit 1
}
