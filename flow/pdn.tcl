source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_kit
read_db $flow_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply alone and form the block pins. Signals stop at M7.
# M8 runs at half the M7 pitch, because the macro band draws most of the
# current and M7 would otherwise carry it up to 21.6 um to the next M8 strap.
# Its offset ends the last M8 straps below the top M6 straps, so the M7 straps
# stop short of the result pins on the north edge as before. Each M9 pair
# lies beside an M7 pair, so V8 lands next to V7. Both layers keep the 1 um
# spacing that the kit asks between wide straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules of the kit's deck, so
# their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros keep their supply on horizontal M4 stripes. The core M5 straps
# pass over them and drop onto those stripes.
# The halo is 1.0 um, not the 1.08 um of the row cut. The last VDD rail below
# the band lies exactly 1.08 um from the macros, and a halo that touches it
# drops all of its vias to M5, so that rail would be fed only from the channels.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} \
  -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pdngen also makes pins of the rails and straps that touch the die edge.
# The block is fed from M8 and M9 only, so its pins are rebuilt from those.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# REPORT
set report [open $flow_dir/reports/3_pdn.rpt w]
foreach net {VDD VSS} {
  check_power_grid -net $net
  set shapes [dict create]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net connected, shapes by layer: $shapes"
}
close $report

write_db $flow_dir/3_pdn.odb
