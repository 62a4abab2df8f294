source flow/procs.tcl
load_settings
set corners {SS FF}
set clock_tree_built 1
read_libraries
read_db $eco_start
if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
  source $::env(FLOW_STAGE_SETTINGS)
}
set_wire_values
read_constraints
apply_layers_and_cells
set bottom_layer [lindex [split $signal_layers -] 0]
source $::env(ECO_EDITS)

# worst setup (max) or hold (min) slack over all clocks and corners
proc worst_slack_of {check} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::filler_cells}]
}

# each signal net's pins and the places of their cells, to tell which nets
# the edit touched
proc net_pin_places {} {
  set places {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      list [$iterm getName /] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }]
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

proc resolve_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
      }
      return $net
    }
    pin {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed top"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name has no connected pin $pin"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [[block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Cells whose outputs no longer reach anything are removed, back through
# their inputs. Registers, clock cells, macros and blocks always stay.
proc remove_dead_logic {nets} {
  set removed {}
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets] > 0} {
    set net [[block] findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [has_loads $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_instance $net]
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isBlock] || [is_clock_cell $driver] || [$driver isDoNotTouch] ||
          [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      set live 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          $iterm disconnect
          lappend nets [$input getName]
        }
      }
      lappend removed [list [$driver getName] [[$driver getMaster] getName]]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# rows by their lower edge, with their first site, site width and orientation
proc row_table {} {
  set rows {}
  foreach row [[block] getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    dict set rows [lindex $origin 1] [list [lindex $origin 0] [$site getWidth] [$row getSiteCount] \
      [$row getOrient] [$site getHeight]]
  }
  return $rows
}

# The cells of each row in x order, as {x0 x1 instance}, with macros in
# every row that they cover
proc row_occupancy {row_ys row_height} {
  set first [lindex $row_ys 0]
  set present {}
  foreach row_y $row_ys {
    dict set present $row_y 1
  }
  set occupancy {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced] || ![dict exists $::start_names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {int(ceil(double([$box yMin] - $first) / $row_height))}]
    set high [expr {int(ceil(double([$box yMax] - $first) / $row_height)) - 1}]
    for {set index $low} {$index <= $high} {incr index} {
      set row_y [expr {$first + $index * $row_height}]
      if {[dict exists $present $row_y]} {
        dict lappend occupancy $row_y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  return $occupancy
}

# Stretches of abutting fillers in each row, as {x0 x1 fillers}; a new
# cell may take their sites and nothing else, since an empty site may lie
# under a blockage.
proc filler_runs {occupancy} {
  set runs {}
  dict for {row_y cells} $occupancy {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {[is_filler $inst] && $run ne {} && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $cell]]
        continue
      }
      if {$run ne {}} {
        dict lappend runs $row_y $run
        set run {}
      }
      if {[is_filler $inst]} {
        set run [list $x0 $x1 [list $cell]]
      }
    }
    if {$run ne {}} {
      dict lappend runs $row_y $run
    }
  }
  return $runs
}

set before [net_pin_places]
set start_names {}
foreach inst [[block] getInsts] {
  dict set start_names [$inst getName] 1
}
global_route -start_incremental

# new cells of the cones
set created {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "eco: $name is already in the routed top"
  }
  set inst [odb::dbInst_create [block] $master $name]
  lappend created $inst
}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [[block] findInst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve_net $reference]
  }
}

# the changed registers take the new cones
set old_nets {}
foreach point $eco_points {
  lassign $point name pin reference
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[$iterm getNet] getName]"
}
set removed [remove_dead_logic $old_nets]
puts "eco: [llength $created] cells added, [llength $removed] cells removed as dead logic"
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}

# Each new cell goes to the mean place of the pins that it connects,
# counting the new cells already placed, and then into the nearest stretch
# of fillers in its row or the rows next to it. Only those fillers go, and
# no start cell moves.
set positions {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $created $other_inst] >= 0} {
          if {[dict exists $positions [$other_inst getName]]} {
            lassign [dict get $positions [$other_inst getName]] x y
            lappend xs $x
            lappend ys $y
          }
          continue
        }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set positions [$inst getName] [list [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]]
    }
  }
}

# The new cells stand at those places while the nets that the edit broke are
# repaired. Start cells are held, so that repair only buffers and sizes the
# new logic; it then finds its place with the rest.
foreach inst $created {
  if {![dict exists $positions [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $positions [$inst getName]]
  $inst setPlacementStatus PLACED
}
set held {}
set statuses {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "FIXED"} {
    dict lappend statuses $status $inst
    $inst setPlacementStatus LOCKED
  }
  if {![is_filler $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set open_nets {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $open_nets] nets open to repair"
estimate_parasitics -placement
report_stage_timing 6_1_before_repair
with_scan_enable_free {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}[router_options REPAIR]
repair_timing -hold -hold_margin $hold_margin {*}[router_options REPAIR]
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {status insts} $statuses {
  foreach inst $insts {
    $inst setPlacementStatus $status
  }
}
set created {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend created $inst
    if {![dict exists $positions [$inst getName]]} {
      dict set positions [$inst getName] [$inst getLocation]
    }
  }
}
puts "eco: [llength $created] cells after repair"

set rows [row_table]
set row_ys [lsort -integer [dict keys $rows]]
set runs [filler_runs [row_occupancy $row_ys [lindex [dict get $rows [lindex $row_ys 0]] 4]]]
set removed_fillers {}
foreach inst $created {
  if {![dict exists $positions [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $positions [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance inf
  foreach row_y $row_ys {
    set row_distance [expr {abs($row_y - $y)}]
    if {$row_distance >= $best_distance || ![dict exists $runs $row_y]} {
      continue
    }
    lassign [dict get $rows $row_y] row_x site_width
    set index 0
    foreach run [dict get $runs $row_y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set place_x [expr {min(max($x, $x0), $x1 - $width)}]
        set place_x [expr {$row_x + (($place_x - $row_x) / $site_width) * $site_width}]
        if {$place_x < $x0} {
          incr place_x $site_width
        }
        set distance [expr {$row_distance + abs($place_x - $x)}]
        if {$place_x + $width <= $x1 && $distance < $best_distance} {
          set best_distance $distance
          set best [list $row_y $index $place_x]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName] near [microns $x] [microns $y]"
  }
  lassign $best row_y index place_x
  lassign [lindex [dict get $runs $row_y] $index] x0 x1 cells
  set before_cells {}
  set after_cells {}
  foreach cell $cells {
    lassign $cell cell_x0 cell_x1 filler
    if {$cell_x1 <= $place_x} {
      lappend before_cells $cell
    } elseif {$cell_x0 >= $place_x + $width} {
      lappend after_cells $cell
    } else {
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  set pieces {}
  if {$before_cells ne {}} {
    lappend pieces [list $x0 [lindex $before_cells end 1] $before_cells]
  }
  if {$after_cells ne {}} {
    lappend pieces [list [lindex $after_cells 0 0] $x1 $after_cells]
  }
  set row_runs [dict get $runs $row_y]
  dict set runs $row_y [concat [lrange $row_runs 0 [expr {$index - 1}]] $pieces [lrange $row_runs [expr {$index + 1}] end]]
  $inst setOrient [lindex [dict get $rows $row_y] 3]
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at %.3f %.3f, %.3f um from its pins' mean" [$inst getName] [microns $place_x] [microns $row_y] [microns $best_distance]]
}
puts "eco: [llength $removed_fillers] fillers removed under the new cells"
foreach name $removed_fillers {
  puts "eco: filler removed $name"
}

# the gaps that the removed logic and fillers leave are filled again under
# names of the ECO's own
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies

# only the nets whose pins changed lose their wires
set changed {}
set after [net_pin_places]
dict for {net places} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $places} {
    set wire [[[block] findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $net
  }
}
puts "eco: [llength $changed] nets routed again"
global_route -end_incremental -congestion_report_file [stage_path 6_1_congestion.rpt]
detailed_route -output_drc [stage_path 6_1_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
set violations [detailed_route_violations [stage_path 6_1_route_drc.rpt]]
puts "route: $violations violations left"
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies

# timing on the extracted routes
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_path final.spef]
read_spef [stage_path final.spef]
report_stage_timing 6_1_final
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack_of max] [worst_slack_of min]]

write_db [stage_path 6_1_final.odb]
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog -remove_cells $filler_cells [stage_path final.v]
report_utilization
report_clock_tree 6_1_final
if {$violations > 0} {
  error "route: $violations violations left, see [stage_path 6_1_route_drc.rpt]"
}
