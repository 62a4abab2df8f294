source flow/procs.tcl
load_settings
open_stage 2_1_floorplan

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails and straps of the bands and channels, up to the M8 and M9 supply
# pins; M6 to M8 share one pitch and offset, so that each M8 strap lies right
# above the M6 strap of its net and the M6, M7 and M8 vias stack
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $upper_pitch -offset $upper_offset -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $upper_pitch -offset $upper_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {fmod([lindex $bump_origin 0] - $core_margin, $m9_strap_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slices, fed from the M6 straps down to their own M5 straps; on the north
# side the band's straps run down to the M6 strap just above the slices
define_pdn_grid -name slices -macro -cells {dqe_slice} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $slice_north_halo]
add_pdn_connect -grid slices -layers {M5 M6}

# tag table macros, with M5 straps of their own over their M4 supply pins,
# joined to the core's M6 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $strap_width -pitch $tag_strap_pitch -offset $tag_strap_offset -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

proc supply_via {bottom top width height} {
  foreach via [[block] getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      set box [$via getBBox]
      if {[$box getDX] == [database_units $width] && [$box getDY] == [database_units $height]} {
        return $via
      }
    }
  }
  error "grid: no $bottom to $top via of $width by $height um"
}

# M8 takes straps of at most 2.0 um, and the straps at 10.88 um carried the
# current sideways from the bumps too weakly towards the die's ends. Each
# net gets a second M8 strap m8_second_offset above each of its straps, joined
# to the M7 and M9 straps of its net at every crossing, and pin shapes of
# the block like the first.
set m7_m8_via [supply_via M7 M8 $m7_strap_width $m8_strap_width]
set m8_m9_via [supply_via M8 M9 $m9_strap_width $m8_strap_width]
set core [[block] getCoreArea]
set second_straps 0
set second_vias 0
foreach net [list $power_net $ground_net] {
  set wire [lindex [[[block] findNet $net] getSWires] 0]
  set upright {}
  set m8_straps {}
  foreach other [[[block] findNet $net] getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M9}} {
        lappend upright [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M8"} {
        lappend m8_straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bpin [lindex [[[block] findBTerm $net] getBPins] 0]
  foreach strap $m8_straps {
    lassign $strap layer x0 y0 x1 y1
    set shift [database_units $m8_second_offset]
    incr y0 $shift
    incr y1 $shift
    if {$y1 > [$core yMax]} {
      continue
    }
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    incr second_straps
    set y [expr {($y0 + $y1) / 2}]
    foreach column $upright {
      lassign $column name left bottom right top
      set x [expr {($left + $right) / 2}]
      if {$bottom <= $y0 && $top >= $y1 && $x > $x0 && $x < $x1} {
        odb::dbSBox_create $wire [expr {$name eq "M7" ? $m7_m8_via : $m8_m9_via}] $x $y STRIPE
        incr second_vias
      }
    }
  }
}
puts "grid: $second_straps second M8 straps with $second_vias vias to M7 and M9"

# The abstract gives each slice strap in pieces, and pdngen cuts its vias to
# them or leaves them out. They are replaced by the bands' own M5 to M6 via
# at every crossing of a slice strap with an M6 strap of its net.
set slice_via [supply_via M5 M6 $strap_width $m6_strap_width]
set slice_vias 0
foreach net [list $power_net $ground_net] {
  set straps {}
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [lindex [[[block] findNet $net] getSWires] 0]
  foreach inst [find_instances dqe_slice *u_slice*] {
    set outline [$inst getBBox]
    set cut_vias {}
    foreach old [[[block] findNet $net] getSWires] {
      foreach box [$old getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M5"} {
          lassign [$box getViaXY] x y
          if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            lappend cut_vias $box
          }
        }
      }
    }
    foreach box $cut_vias {
      odb::dbSBox_destroy $box
    }
    set transform [$inst getTransform]
    set pieces {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne [[block] findNet $net]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M5"} {
            set rect [$geometry getBox]
            $transform apply $rect
            lappend pieces [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }

    # pieces that touch along a strap make one column
    set columns {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
      lassign $piece x0 y0 x1 y1
      set last [lindex $columns end]
      if {[llength $last] && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] >= $y0} {
        lset columns end 3 [expr {max([lindex $last 3], $y1)}]
      } else {
        lappend columns $piece
      }
    }
    foreach column $columns {
      lassign $column x0 y0 x1 y1
      foreach strap $straps {
        lassign $strap left bottom right top
        if {$left <= $x0 && $right >= $x1 && $bottom >= $y0 && $top <= $y1} {
          odb::dbSBox_create $wire $slice_via [expr {($x0 + $x1) / 2}] [expr {($bottom + $top) / 2}] STRIPE
          incr slice_vias
        }
      }
    }
  }
}
puts "grid: $slice_vias M5 to M6 vias on the slices' straps"

# Over a tag table only one core M7 strap of each net may cross, so each M6
# strap over it is also joined up to the M8 strap right above it by stacked
# vias at every tag_via_pitch, through short M7 pads.
set m6_via [supply_via M6 M7 $m7_strap_width $m6_strap_width]
set m7_via [supply_via M7 M8 $m7_strap_width $m8_strap_width]
set tag_stacks 0
set m7_straps {}
foreach net [list $power_net $ground_net] {
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net [list $power_net $ground_net] {
  set wire [lindex [[[block] findNet $net] getSWires] 0]
  set m6_straps {}
  foreach other [[[block] findNet $net] getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [find_instances fakeregfile_128x64 *u_tag_table*] {
    set outline [$inst getBBox]
    foreach strap $m6_straps {
      lassign $strap left bottom right top
      set y [expr {($bottom + $top) / 2}]
      if {$y < [$outline yMin] || $y > [$outline yMax]} {
        continue
      }
      set step [database_units $tag_via_pitch]
      for {set x [expr {[$outline xMin] + $step / 2}]} {$x < [$outline xMax]} {incr x $step} {
        set clear 1
        foreach column $m7_straps {
          if {$x > [lindex $column 0] - $step / 2 && $x < [lindex $column 1] + $step / 2} {
            set clear 0
          }
        }
        if {$clear && $x > $left && $x < $right} {
          odb::dbSBox_create $wire $m6_via $x $y STRIPE
          odb::dbSBox_create $wire $m7_via $x $y STRIPE
          incr tag_stacks
        }
      }
    }
  }
}
puts "grid: $tag_stacks stacked M6 to M8 vias over the tag tables"
check_supplies

# Feed points of the drop analysis, standing for the chip's supply bumps:
# every M9 strap of the bump's net that lies whole under its pad, at steps of
# the strap width along the pad. The bumps lie on a lattice of half the bump
# pitch, rows of VDD and VSS in turn, each rail's bumps a bump pitch apart
# along its rows and the rows of the two rails offset by half a pitch; the
# first and last columns hold a bump in every row, so that both rails reach
# both ends of the die.
set feeds [open [stage_path feed_points.txt] w]
set half [expr {$bump_pad / 2}]
set step [expr {$bump_pitch / 2}]
set die [[block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
lassign $bump_origin origin_x origin_y
set columns [expr {int(floor(($die_x1 - $half - $origin_x) / $step)) + 1}]
set rows [expr {int(floor(($die_y1 - $half - $origin_y) / $step)) + 1}]
foreach net [list $power_net $ground_net] parity {0 1} {
  set straps {}
  foreach wire [[[block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
          [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  set bumps 0
  set points 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      if {($column + $row) % 2 && $column != 0 && $column != $columns - 1} {
        continue
      }
      set x [expr {$origin_x + $column * $step}]
      set y [expr {$origin_y + $row * $step}]
      incr bumps
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap left right
        if {$left < $x - $half || $right > $x + $half} {
          continue
        }
        set width [expr {$right - $left}]
        for {set along [expr {$y - $half + $width / 2}]} {$along < $y + $half} {set along [expr {$along + $width}]} {
          puts $feeds [format "%s M9 %.3f %.3f" $net [expr {($left + $right) / 2}] $along]
          incr points
        }
      }
    }
  }
  puts "grid: $net fed at $points points under $bumps bumps"
}
close $feeds

save_stage 2_2_grid
