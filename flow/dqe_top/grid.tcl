source flow/procs.tcl
load_settings
open_stage 2_1_floorplan

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails and straps of the bands and channels, up to the M8 and M9 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slices, fed from the M6 straps down to their own M5 straps
define_pdn_grid -name slices -macro -cells {dqe_slice} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M5 M6}

# tag table macros under the band's M5 straps
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies

# feed points for the drop analysis: on every M9 strap of each net, every
# feed_pitch along it, standing for the chip grid's vias from above
set feeds [open [stage_path feed_points.txt] w]
foreach net [list $power_net $ground_net] {
  set straps {}
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" &&
          [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1
    for {set y [expr {$y0 + $feed_pitch / 2}]} {$y < $y1} {set y [expr {$y + $feed_pitch}]} {
      puts $feeds [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $feeds

save_stage 2_2_grid
