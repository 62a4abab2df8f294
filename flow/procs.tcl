# FLOW_VARIANT runs a level in a folder of its own, with the settings of
# FLOW_SETTINGS on top of the committed ones, for trials beside the flow
proc load_settings {} {
  set ::level $::env(LEVEL)
  set ::run_dir build/flow/$::level
  uplevel #0 {source flow/platform.tcl}
  uplevel #0 [list source flow/$::env(LEVEL)/settings.tcl]
  if {[info exists ::env(FLOW_VARIANT)]} {
    set ::run_dir build/flow/$::level.$::env(FLOW_VARIANT)
    uplevel #0 [list source $::env(FLOW_SETTINGS)]
  }
  file mkdir [stage_path {}]
}

proc stage_path {name} {
  return $::run_dir/$name
}

# the macros' Liberty names its corner as CORNER; a stage that sets
# ::corners reads every one of them, each as its own timing corner
proc read_libraries {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
  if {![info exists ::corners]} {
    foreach file [concat [cell_liberty $::corner] [string map [list CORNER $::corner] $::macro_liberty]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [concat [cell_liberty $corner] [string map [list CORNER $corner] $::macro_liberty]] {
      read_liberty -corner $corner $file
    }
  }
}

# options of the router's own, which OpenROAD lacks, come from the make
# include as FLOW_OPTIONS_NAME, with its KEY words replaced by values
proc router_options {name args} {
  if {![info exists ::env(FLOW_OPTIONS_$name)]} {
    return {}
  }
  return [string map $args $::env(FLOW_OPTIONS_$name)]
}

# The functional constraints hold scan_en at 0, and the timer gives the nets
# of a constant no slew, so the scan enable tree is buffered and checked with
# the hold lifted.
proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  set failed [catch {uplevel 1 $body} result]
  set_case_analysis 0 [get_ports scan_en]
  if {$failed} {
    error $result
  }
  return $result
}

proc set_wire_values {} {
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
}

# read_sdc only warns about a name that matches nothing, so every query
# of the constraint files is counted here and such a name stops the stage
proc read_constraints {} {
  set ::unmatched_names {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      set options [lsearch -all -inline -glob $args -*]
      if {"-quiet" ni $options && "-of_objects" ni $options && [llength $args] > 0} {
        foreach pattern [lindex $args end] {
          set single [lreplace $args end end $pattern]
          if {[llength [::plain_QUERY -quiet {*}$single]] == 0} {
            lappend ::unmatched_names "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $::sdc_files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::unmatched_names] > 0} {
    foreach name $::unmatched_names {
      puts "constraints: $name matches nothing"
    }
    error "constraints: [llength $::unmatched_names] names match nothing"
  }
}

# after the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find only with ::clock_tree_built set and
# parasitics in place
proc open_stage {name} {
  read_libraries
  read_db [stage_path $name.odb]
  if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
    source $::env(FLOW_STAGE_SETTINGS)
  }
  set_wire_values
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

# instances of one master whose names match a pattern, in natural order
proc find_instances {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc expect_count {instances count what} {
  if {[llength $instances] != $count} {
    error "floorplan: found [llength $instances] $what, expected $count"
  }
}

# lower left corner of the placed outline in core coordinates, in microns;
# x goes to the site grid (or a coarser one) and y to the M4 tracks, where
# the macro pins lie
proc place_fixed {inst x y orientation {grid ""}} {
  if {$grid eq ""} {
    set grid $::site_width
  }
  set core [[block] getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  $inst setOrient $orientation
  $inst setLocation \
    [database_units [expr {$core_x + [snap $x $grid]}]] \
    [database_units [snap [expr {$core_y + $y}] $::macro_pin_pitch]]
  $inst setPlacementStatus FIRM
}

# a macro edge placed here has the straps cross its supply pins whole,
# the first one a little inside its edge
proc on_strap_grid {x} {
  set phase [expr {$::strap_offset - $::strap_inset}]
  set step [expr {$::strap_pitch / 2}]
  return [expr {$phase + [snap [expr {$x - $phase}] $step]}]
}

proc pair_pitch {width channel} {
  set step [expr {$::strap_pitch / 2}]
  return [expr {ceil(($width + $channel) / $step - 1e-6) * $step}]
}

proc macro_width {master} {
  return [microns [[[[block] getDataBase] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [microns [[[[block] getDataBase] findMaster $master] getHeight]]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# pins of each group go to a stretch of one edge, given as fractions of it
proc constrain_pins {groups} {
  set die [[block] getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  foreach {edge patterns from to} $groups {
    set length [expr {$edge in {top bottom} ? $width : $height}]
    set names {}
    foreach pattern $patterns {
      foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
    if {[llength $names] == 0} {
      error "pins: nothing matches $patterns"
    }
    set begin [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  }
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# Utilization is the standard cells, taps and macros over the core, as the
# floorplan's -utilization and the sign-off figure count it; the share of the
# rows that the cells fill is printed beside it. The level's settings pick
# which of the two its checks use.
proc report_utilization {} {
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set cells [standard_cell_area]
  set rows [row_area]
  set macros 0.0
  set taps 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set core_utilization [expr {($cells + $taps + $macros) / $core_area}]
  set row_utilization [expr {$cells / $rows}]
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
  puts [format "area: core %.1f um2, macros %.1f um2, rows %.1f um2, standard cells %.1f um2, taps %.1f um2" \
    $core_area $macros $rows $cells $taps]
  puts [format "utilization: %.1f %% of the core, cells %.1f %% of the row area" \
    [expr {100.0 * $core_utilization}] [expr {100.0 * $row_utilization}]]
  set flavours {R 0 L 0 SL 0}
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
      incr count
    }
  }
  puts [format "cells: %d, RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" $count \
    [expr {100.0 * [dict get $flavours R] / max($count, 1)}] \
    [expr {100.0 * [dict get $flavours L] / max($count, 1)}] \
    [expr {100.0 * [dict get $flavours SL] / max($count, 1)}]]
  return [expr {$::utilization_measure eq "core" ? $core_utilization : $row_utilization}]
}

proc check_macros {} {
  set core [[block] getCoreArea]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro [$inst getName]: not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName]: outside the core"
      incr faults
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        puts "macro [$inst getName]: overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "macros: $faults faults"
  }
}

# the grid's connectivity is judged only on legal rows, where the cells'
# rail pins meet the rails
proc check_supplies {{placed_legally 1}} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
          incr faults
          if {$faults <= 20} {
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
          }
        }
      }
    }
  }
  if {$faults > 0} {
    error "supply: $faults pins unconnected"
  }
  if {$placed_legally} {
    foreach net [list $::power_net $::ground_net] {
      check_power_grid -net $net
    }
  }
}

# every timing check must be constrained, so any warning of check_setup stops the stage
proc check_constraints {} {
  set report [stage_path check_setup.rpt]
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set warnings [lsearch -all -inline -regexp $lines {\S}]
  foreach line $warnings {
    puts "constraints: $line"
  }
  if {[llength $warnings] > 0} {
    error "constraints: check_setup reports [llength $warnings] lines"
  }
}

# bit names of a port, in bit order
proc port_bits {port} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $port} {
      dict set bits $bit $name
    }
  }
  if {[dict size $bits] == 0} {
    error "pins: no port $port"
  }
  return [lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}]
}

# the approved cell list leaves these out of every repair
proc excluded_cells {} {
  set path build/cells/excluded.txt
  if {![file readable $path]} {
    error "cells: no $path"
  }
  set file [open $path]
  set cells {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\t} $line -> cell]} {
      lappend cells $cell
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "cells: $path lists nothing"
  }
  return $cells
}

proc apply_layers_and_cells {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use [excluded_cells]
  if {[info exists ::padded_masters]} {
    set_placement_padding -masters $::padded_masters -left 1 -right 1
  }

  # buffers that drive the padded ports
  if {[info exists ::padded_ports]} {
    set drivers {}
    foreach bterm [[block] getBTerms] {
      if {[string match $::padded_ports [$bterm getName]]} {
        set driver [driver_instance [$bterm getNet]]
        if {$driver ne "" && [is_clock_buffer $driver]} {
          lappend drivers [string map {[ \\[ ] \\]} [$driver getName]]
        }
      }
    }
    if {[llength $drivers] > 0} {
      set_placement_padding -instances [get_cells $drivers] -left $::padded_port_sites -right $::padded_port_sites
    }
    puts "placement: [llength $drivers] buffers driving $::padded_ports padded by $::padded_port_sites sites"
  }
}

# the first name of an instance path, which is its unit
proc unit_of {pin_name} {
  if {[regexp {^([^./]+)[./]} $pin_name -> unit]} {
    return $unit
  }
  return (top)
}

# setup slack per clock and per unit, and the worst paths
proc report_placed_timing {name} {
  set report [stage_path $name.timing.rpt]
  set file [open $report w]
  puts $file "setup at the slow corner, placed, ideal clocks"
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $clock_name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set worst ""
    set total 0.0
    set failing 0
    set units {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      set unit [unit_of [get_full_name [get_property $path endpoint]]]
      if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
        dict set units $unit $slack
      }
    }
    if {$worst eq ""} {
      continue
    }
    set line [format "clock %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints of %d" \
      $clock_name $worst $total $failing [llength $paths]]
    puts $line
    puts $file $line
    foreach unit [lsort [dict keys $units]] {
      puts $file [format "  unit %-28s worst %8.1f ps" $unit [dict get $units $unit]]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# a cell of a clock tree, which the tree builder has placed itself
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# slowest edge at any clock pin of a clock at one corner, and where
proc worst_clock_pin_slew {clock corner} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable line {report_slews -scenes $corner -digits 2 $pin}
    foreach {edge range} [lrange [string trim $line] 1 end] {
      set slew [lindex [split $range :] 1]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# skew, insertion delay and the slowest clock pin edge of each clock at each corner
proc report_clock_tree {name} {
  set report [stage_path $name.clock.rpt]
  set file [open $report w]
  foreach corner $::corners {
    foreach clock [get_clocks *] {
      set clock_name [get_name $clock]
      if {[llength [all_registers -clock $clock_name -clock_pins]] == 0} {
        continue
      }
      lassign [worst_clock_pin_slew $clock_name $corner] slew where
      set line [format "%s %s: worst clock pin slew %.1f ps at %s" $corner $clock_name $slew $where]
      puts $line
      puts $file $line
      with_output_to_variable skew {report_clock_skew -clocks $clock_name -scenes $corner -digits 1}
      with_output_to_variable latency {report_clock_latency -clocks $clock_name -scenes $corner -digits 1}
      puts $file $skew
      puts $file $latency
    }
  }
  close $file
}

# setup and hold slack of each clock at each corner
proc report_stage_timing {name} {
  set report [stage_path $name.timing.rpt]
  set file [open $report w]
  foreach corner $::corners {
    foreach clock [get_clocks *] {
      set clock_name [get_name $clock]
      foreach check {max min} what {setup hold} {
        set paths [find_timing_paths -path_delay $check -path_group $clock_name -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay $check -path_group $clock_name -scenes $corner \
          -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
        if {[llength $worst] == 0} {
          continue
        }
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $clock_name $what \
          [get_property [lindex $worst 0] slack] $total [llength $paths]]
        puts $line
        puts $file $line
      }
    }
  }
  close $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# markers in a report of the router's checker
proc detailed_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Repair puts a repeater on the straight line between its pins, which over a
# slice has no rows. The legalizer then drops it into a band, however far,
# and the net follows. Each goes instead to the nearest rows: a channel at
# its own height, or the band above or below.
proc keep_repeaters_in_channels {} {
  if {![info exists ::slice_count]} {
    return
  }
  set slices [lmap slice [find_instances dqe_slice *u_slice*] {instance_box $slice}]
  set last [expr {[llength $slices] - 1}]
  set moved 0
  foreach inst [[block] getInsts] {
    if {[$inst isFixed] || ![is_clock_buffer $inst] || [is_clock_cell $inst]} {
      continue
    }
    lassign [instance_box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $slices index [lsearch -all $slices *] {
      lassign $box sx0 sy0 sx1 sy1
      if {$x <= $sx0 || $x >= $sx1 || $y <= $sy0 || $y >= $sy1} {
        continue
      }
      set choices [list [expr {$y - $sy0}] $x [expr {$sy0 - $::macro_halo - ($y1 - $y0)}] \
        [expr {$sy1 - $y}] $x [expr {$sy1 + $::macro_halo}]]
      if {$index > 0} {
        lappend choices [expr {$x - $sx0}] [expr {($sx0 + [lindex $slices $index-1 2]) / 2}] $y0
      }
      if {$index < $last} {
        lappend choices [expr {$sx1 - $x}] [expr {($sx1 + [lindex $slices $index+1 0]) / 2}] $y0
      }
      lassign [lindex [lsort -real -index 0 [lmap {distance to_x to_y} $choices {list $distance $to_x $to_y}]] 0] \
        distance to_x to_y
      $inst setLocation [database_units [expr {$to_x - ($x1 - $x0) / 2}]] [database_units $to_y]
      incr moved
      break
    }
  }
  puts "placement: $moved repeaters moved off the slices to the nearest rows"
}

# The middle of the pin channel between a facing pair is kept for wires. The
# placer leaves it empty, and repair and hold buffers can still be legalized
# into it; the rows along the pins stay open for the ties and buffers of the
# pins.
proc keep_channel_for_wires {west east} {
  lassign [instance_box $west] x0 y0 x1 y1
  lassign [instance_box $east] u0 v0 u1 v1
  set blockage [odb::dbBlockage_create [block] \
    [database_units [expr {$x1 + $::macro_halo + $::pin_rows}]] [database_units $y0] \
    [database_units [expr {$u0 - $::macro_halo - $::pin_rows}]] [database_units $y1]]
  $blockage setSoft
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc is_clock_gate {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_clock_gate]}]
}

# flip-flop clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [$iterm getName /]]
      }
    }
  }
  return $pins
}

proc driver_instance {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}
