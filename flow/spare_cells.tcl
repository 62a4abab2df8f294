source flow/procs.tcl
load_settings
open_stage 2_3_scan_swap
apply_layers_and_cells

set database [ord::get_db]
set core [[block] getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set row_pitch [database_units $row_height]
set site_step [database_units $site_width]

proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc grown {rect margin} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc band_of {y} {
  return [expr {($y - $::core_y) / $::row_pitch}]
}

proc distance {x0 y0 x1 y1} {
  return [microns [expr {hypot($x1 - $x0, $y1 - $y0)}]]
}

proc kind_of {master} {
  regexp {^(.*?)x[p0-9]} [$master getName] -> kind
  return [string tolower $kind]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# the cells of a cluster, in rounds of one of each kind until each kind has
# its count; every one must be on the approved list
set excluded [excluded_cells]
set sequence {}
for {set round 1} {1} {incr round} {
  set added 0
  foreach {name count} $spare_cells {
    if {$name in $excluded} {
      error "spares: $name is not on the approved cell list"
    }
    if {[$database findMaster $name] eq "NULL"} {
      error "spares: no cell $name"
    }
    if {$count >= $round} {
      lappend sequence [$database findMaster $name]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
if {$spare_tie in $excluded || [$database findMaster $spare_tie] eq "NULL"} {
  error "spares: no approved tie cell $spare_tie"
}
set tie_master [$database findMaster $spare_tie]

# share of the placed cells that the level is expected to reach
set standard_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr standard_cells
  }
}
set spare_total [expr {round($spare_share * $spare_growth * $standard_cells)}]

# obstacles of each row band: placed cells with their padding, macros and
# blocks with their halos, blockages, and keep-outs around the pins of
# ports and blocks
set clearance [database_units $spare_pin_clearance]
set halo [database_units $macro_halo]
set blocked [dict create]
proc block_out {rect} {
  lassign $rect x0 y0 x1 y1
  for {set band [expr {max(0, [band_of $y0])}]} {$band <= [band_of [expr {$y1 - 1}]]} {incr band} {
    dict lappend ::blocked $band [list $x0 $x1]
  }
}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    if {[info exists padded_masters] && [[$inst getMaster] getName] in $padded_masters} {
      set x0 [expr {$x0 - $site_step}]
      set x1 [expr {$x1 + $site_step}]
    }
    block_out [list $x0 $y0 $x1 $y1]
    continue
  }
  block_out [grown [rect_of [$inst getBBox]] $halo]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      block_out [grown [rect_of [$iterm getBBox]] $clearance]
    }
  }
}
foreach blockage [[block] getBlockages] {
  block_out [rect_of [$blockage getBBox]]
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    block_out [grown [rect_of [$bpin getBBox]] $clearance]
  }
}

# The strips between the core's edge and the macros along an edge with
# ports hold the port registers, whose clock leaves spread out when a
# cluster takes their rows, so no cluster goes there.
if {[info exists spare_edge_strip]} {
  lassign [rect_of [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [rect_of [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set depth [database_units $spare_edge_strip]
  set near [database_units 1.0]
  set edges {}
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      lassign [rect_of [$bpin getBBox]] x0 y0 x1 y1
      if {$y0 <= $die_y0 + $near} { lappend edges south }
      if {$y1 >= $die_y1 - $near} { lappend edges north }
      if {$x0 <= $die_x0 + $near} { lappend edges west }
      if {$x1 >= $die_x1 - $near} { lappend edges east }
    }
  }
  foreach edge [lsort -unique $edges] {
    block_out [dict get [dict create \
      south [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $depth}]] \
      north [list $core_x0 [expr {$core_y1 - $depth}] $core_x1 $core_y1] \
      west [list $core_x0 $core_y0 [expr {$core_x0 + $depth}] $core_y1] \
      east [list [expr {$core_x1 - $depth}] $core_y0 $core_x1 $core_y1]] $edge]
    puts "spares: none within $spare_edge_strip um of the $edge edge"
  }
}

# free stretches of each row, on its sites
set rows {}
set free [dict create]
foreach row [[block] getRows] {
  lassign [rect_of [$row getBBox]] x0 y0 x1 y1
  set band [band_of $y0]
  set spans {}
  set cursor $x0
  foreach span [lsort -integer -index 0 [expr {[dict exists $blocked $band] ? [dict get $blocked $band] : {}}]] {
    lassign $span a b
    if {$a > $cursor} {
      lappend spans [list $cursor [expr {min($a, $x1)}]]
    }
    set cursor [expr {max($cursor, $b)}]
    if {$cursor >= $x1} {
      break
    }
  }
  if {$cursor < $x1} {
    lappend spans [list $cursor $x1]
  }
  set sited {}
  foreach span $spans {
    lassign $span a b
    set a [expr {$x0 + (($a - $x0 + $site_step - 1) / $site_step) * $site_step}]
    set b [expr {$x0 + (($b - $x0) / $site_step) * $site_step}]
    if {$b > $a} {
      lappend sited [list $a $b]
    }
  }
  set index [llength $rows]
  lappend rows [list $band $y0 $x0 $x1 [$row getOrient]]
  dict set free $index $sited
  dict lappend band_rows $band $index
}

# Cluster centres lie on a square grid over the core whose pitch puts every
# point of a grid cell within spare_reach of its centre.
set pitch [expr {$spare_reach * sqrt(2)}]
set columns [expr {int(ceil([microns [$core dx]] / $pitch - 1e-9))}]
set lines [expr {int(ceil([microns [$core dy]] / $pitch - 1e-9))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
puts [format "spares: grid of %d x %d centres, %.2f x %.2f um apart" $columns $lines \
  [microns $step_x] [microns $step_y]]

# Fixed cells of a unit, such as the packet buffer's bus registers, leave
# the rest of their rows to the unit's own logic, so a cluster stays out of
# any square of spare_window where they fill more than spare_fixed_share of
# the rows.
set tile [database_units [expr {$spare_window / 3}]]
set fixed_area [dict create]
set row_area [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    dict incr fixed_area "[expr {($x0 + $x1) / 2 / $tile}] [expr {($y0 + $y1) / 2 / $tile}]" \
      [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach row $rows {
  lassign $row band y0 x0 x1
  for {set x $x0} {$x < $x1} {set x [expr {($x / $tile + 1) * $tile}]} {
    set end [expr {min($x1, ($x / $tile + 1) * $tile)}]
    dict incr row_area "[expr {$x / $tile}] [expr {$y0 / $tile}]" [expr {($end - $x) * $row_pitch}]
  }
}
proc crowded {x y} {
  set fixed 0
  set total 0
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key "[expr {$x / $::tile + $i}] [expr {$y / $::tile + $j}]"
      if {[dict exists $::fixed_area $key]} {
        incr fixed [dict get $::fixed_area $key]
      }
      if {[dict exists $::row_area $key]} {
        incr total [dict get $::row_area $key]
      }
    }
  }
  return [expr {$total == 0 || double($fixed) / $total > $::spare_fixed_share}]
}

# Sample points every micron along every fourth row: all of them are to be
# reached, and those on free sites away from crowded rows can take a cluster.
set targets {}
set candidates {}
set sample [database_units 1.0]
foreach row $rows index [lsearch -all $rows *] {
  lassign $row band y0 x0 x1
  if {$band % 4 != 0} {
    continue
  }
  set y [expr {$y0 + $row_pitch / 2}]
  for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
    lappend targets [list $x $y]
    foreach span [dict get $free $index] {
      lassign $span a b
      if {$x >= $a && $x < $b && ![crowded $x $y]} {
        lappend candidates [list $x $y]
        break
      }
    }
  }
}
if {[llength $candidates] == 0} {
  error "spares: no free rows"
}

proc nearest {x y points} {
  set best ""
  set best_distance 1e30
  foreach point $points {
    lassign $point u v
    set d [expr {hypot($u - $x, $v - $y)}]
    if {$d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  return [list $best [microns $best_distance]]
}

proc inside {point rect} {
  lassign $point x y
  lassign $rect x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# A centre off free rows moves to the nearest free place, and is dropped if
# none lies within reach or if the rows of its grid cell are reached
# already. Rows still out of reach then get clusters of their own, where
# free rows lie within reach and no cluster stands within half of it.
proc grid_cell {x y} {
  return "[expr {int(($x - $::core_x) / $::step_x)}] [expr {int(($y - $::core_y) / $::step_y)}]"
}

proc choose_spots {candidates} {
  set reach [database_units $::spare_reach]
  set by_cell [dict create]
  foreach target $::targets index [lsearch -all $::targets *] {
    dict lappend by_cell [grid_cell {*}$target] $index
  }
  set moves {}
  for {set column 0} {$column < $::columns} {incr column} {
    for {set line 0} {$line < $::lines} {incr line} {
      set x [expr {round($::core_x + ($column + 0.5) * $::step_x)}]
      set y [expr {round($::core_y + ($line + 0.5) * $::step_y)}]
      lassign [nearest $x $y $candidates] spot moved
      if {$moved <= $::spare_reach} {
        lappend moves [list $moved $spot "$column $line"]
      }
    }
  }
  set gaps [lmap target $::targets {expr {1e30}}]
  set spots {}
  foreach move [lsort -real -index 0 $moves] {
    lassign $move moved spot cell
    set needed 0
    if {[dict exists $by_cell $cell]} {
      foreach index [dict get $by_cell $cell] {
        if {[lindex $gaps $index] > $reach} {
          set needed 1
          break
        }
      }
    }
    if {$needed} {
      lappend spots $spot
      set gaps [closer $gaps $spot]
    }
  }
  set unreachable [dict create]
  while {1} {
    set worst -1
    set worst_gap $reach
    foreach gap $gaps index [lsearch -all $gaps *] {
      if {$gap > $worst_gap && ![dict exists $unreachable $index]} {
        set worst $index
        set worst_gap $gap
      }
    }
    if {$worst < 0} {
      break
    }
    lassign [nearest {*}[lindex $::targets $worst] $candidates] spot moved
    if {$moved > $::spare_reach || [lindex [nearest {*}$spot $spots] 1] < $::spare_reach / 2} {
      dict set unreachable $worst 1
      continue
    }
    lappend spots $spot
    set gaps [closer $gaps $spot]
  }
  return [list $spots $gaps]
}

proc closer {gaps spot} {
  lassign $spot x y
  return [lmap target $::targets gap $gaps {
    lassign $target u v
    expr {min($gap, hypot($u - $x, $v - $y))}
  }]
}

# Each region must keep room for its unit: where the clusters in it would
# take it past the placement density, its rows are closed to them.
set mean_area [expr {[tcl::mathop::+ {*}[lmap master $sequence {master_area $master}]] / [llength $sequence]}]
set closed {}
while {1} {
  lassign [choose_spots $candidates] spots gaps
  set reopen 0
  foreach region [[block] getRegions] {
    if {[$region getName] in $closed} {
      continue
    }
    set boxes [lmap box [$region getBoundaries] {rect_of $box}]
    set members 0.0
    foreach inst [$region getRegionInsts] {
      set members [expr {$members + [master_area [$inst getMaster]]}]
    }
    set room 0.0
    foreach row $rows index [lsearch -all $rows *] {
      lassign $row band y0
      foreach box $boxes {
        lassign $box u0 v0 u1 v1
        if {$y0 < $v0 || $y0 >= $v1} {
          continue
        }
        foreach span [dict get $free $index] {
          lassign $span a b
          set length [expr {min($b, $u1) - max($a, $u0)}]
          if {$length > 0} {
            set room [expr {$room + [microns $length] * $row_height}]
          }
        }
      }
    }
    set inside 0
    foreach spot $spots {
      foreach box $boxes {
        if {[inside $spot $box]} {
          incr inside
          break
        }
      }
    }
    set spares [expr {$mean_area * $spare_total * $inside / [llength $spots]}]
    set fill [expr {($members + $spares) / max($room, 1e-9)}]
    puts [format "spares: region %s, %d clusters, its cells and theirs fill %.1f %% of its free rows" \
      [$region getName] $inside [expr {100 * $fill}]]
    if {$inside > 0 && $fill > $place_density} {
      lappend closed [$region getName]
      set candidates [lmap point $candidates {
        set held 0
        foreach box $boxes {
          if {[inside $point $box]} {
            set held 1
          }
        }
        expr {$held ? [continue] : $point}
      }]
      set reopen 1
    }
  }
  if {!$reopen} {
    break
  }
}
set spots [lsort -integer -index 1 [lsort -integer -index 0 $spots]]

# The nearest free place on the sites for a cell of the given width. It
# leaves no gap of a single site beside it, which the placement check can
# take for a fault.
proc take_place {x y width} {
  set best ""
  set best_distance 1e30
  set band [band_of $y]
  for {set away 0} {$away < 400 && [microns [expr {$away * $::row_pitch}]] < $best_distance} {incr away} {
    foreach side [expr {$away == 0 ? {0} : [list $away -$away]}] {
      set key [expr {$band + $side}]
      if {![dict exists $::band_rows $key]} {
        continue
      }
      foreach index [dict get $::band_rows $key] {
        lassign [lindex $::rows $index] row_band y0
        foreach span [dict get $::free $index] order [lsearch -all [dict get $::free $index] *] {
          lassign $span a b
          if {$b - $a < $width || $b - $a == $width + $::site_step} {
            continue
          }
          set left [expr {$a + (($x - $width / 2 - $a) / $::site_step) * $::site_step}]
          set left [expr {min(max($left, $a), $b - $width)}]
          if {$left - $a == $::site_step} {
            set left $a
          }
          if {$b - $left - $width == $::site_step} {
            set left [expr {$b - $width}]
          }
          set d [distance $x $y [expr {$left + $width / 2}] [expr {$y0 + $::row_pitch / 2}]]
          if {$d < $best_distance} {
            set best [list $index $order $left]
            set best_distance $d
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place near [microns $x] [microns $y]"
  }
  lassign $best index order left
  lassign [lindex [dict get $::free $index] $order] a b
  set spans [lreplace [dict get $::free $index] $order $order]
  if {$left + $width < $b} {
    set spans [linsert $spans $order [list [expr {$left + $width}] $b]]
  }
  if {$left > $a} {
    set spans [linsert $spans $order [list $a $left]]
  }
  dict set ::free $index $spans
  lassign [lindex $::rows $index] band y0 x0 x1 orientation
  return [list $left $y0 $orientation]
}

proc add_spare {master name x y} {
  set inst [odb::dbInst_create [block] $master $name]
  lassign [take_place $x $y [$master getWidth]] left bottom orientation
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  return $inst
}

# Clusters. Flip-flops take the clock before the tree is built, so that the
# tree builder clocks them, and scan_en; the stitch stage chains them. Every
# other input is tied, a tie cell serving at most spare_tie_fanout pins near it.
set clock_port [[block] findBTerm $spare_clock]
if {$clock_port eq "NULL"} {
  error "spares: no port $spare_clock"
}
set clock_net [$clock_port getNet]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}
set counts [dict create]
set ties 0
foreach spot $spots cluster [lsearch -all $spots *] {
  lassign $spot x y
  set size [expr {$spare_total / [llength $spots] + ($cluster < $spare_total % [llength $spots])}]
  set masters {}
  for {set n 0} {$n < $size} {incr n} {
    lappend masters [lindex $sequence [expr {$n % [llength $sequence]}]]
  }
  set numbers [dict create]
  set tied {}
  foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set kind [kind_of $master]
    dict incr numbers $kind
    set inst [add_spare $master spare_${cluster}_${kind}_[dict get $numbers $kind] $x $y]
    dict incr counts $kind
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      lappend tied [$inst findITerm D]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied $iterm
      }
    }
  }
  for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
    set group [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]]
    set boxes [lmap iterm $group {rect_of [[$iterm getInst] getBBox]}]
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]] / [llength $boxes])}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]] / [llength $boxes])}]
    dict incr numbers [kind_of $tie_master]
    set number [dict get $numbers [kind_of $tie_master]]
    set tie [add_spare $tie_master spare_${cluster}_[kind_of $tie_master]_$number $centre_x $centre_y]
    # The net's name differs from the tie's, for the SPEF reader. Repair
    # would give each of its pins a tie of its own, unfixed, so the net is
    # kept whole.
    set net [odb::dbNet_create [block] spare_${cluster}_tie_$number]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $group {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    dict incr counts [kind_of $tie_master]
    incr ties
  }
  puts [format "spares: cluster %d at %.3f %.3f um, %d cells" $cluster [microns $x] [microns $y] $size]
}
global_connect

# counts and reach
set placed [expr {[tcl::mathop::+ {*}[dict values $counts]] - $ties}]
puts [format "spares: %d cells and %d ties in %d clusters, %.2f %% of the %d cells expected (%d here times %.2f)" \
  $placed $ties [llength $spots] [expr {100.0 * $placed / ($spare_growth * $standard_cells)}] \
  [expr {round($spare_growth * $standard_cells)}] $standard_cells $spare_growth]
dict for {kind count} $counts {
  puts "spares: $kind $count"
}
set worst [tcl::mathfunc::max {*}$gaps]
lassign [lindex $targets [lsearch -exact $gaps $worst]] x y
puts [format "spares: farthest row point %.2f um from a cluster, at %.3f %.3f um (reach %.1f um)" \
  [microns $worst] [microns $x] [microns $y] $spare_reach]

report_utilization
save_stage 2_4_spare_cells

# check_placement also faults every cell not yet placed, so it runs after
# saving, on this session's copy with those cells taken out; the timer's
# notes on constraints that lose their instances are left out
suppress_message STA 3294
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
check_placement -verbose
