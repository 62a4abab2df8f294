source flow/procs.tcl

# leaf nets of the tree below a root net that reach flip-flops with
# the root's own polarity
proc register_leaves {root} {
  set leaves {}
  set nets [list $root 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && !([info exists ::macro_clock_flop_leaves] && [is_clock_gate $inst])} {
        incr flops
      }
    }
    if {$flops > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [instance_box [$iterm getInst]] x0 y0 x1 y1
      set x [expr {$x + ($x0 + $x1) / 2}]
      set y [expr {$y + ($y0 + $y1) / 2}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A buffer of the top's clock trunk at a point of the floorplan, driving a net
# of its own. It goes to the row under the point and is legalized later.
proc place_clock_buffer {name input x y} {
  set master [[ord::get_db] findMaster $::clock_trunk_cell]
  set inst [odb::dbInst_create [block] $master $name]
  set core_y [microns [[[block] getCoreArea] yMin]]
  set row [expr {$core_y + floor(($y - $core_y) / $::row_height) * $::row_height}]
  $inst setLocation [database_units [snap [expr {$x - [microns [$master getWidth]] / 2}] $::site_width]] \
    [database_units $row]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# pads ahead of a pin, each of the cell that brings the offset nearest zero,
# while the offset is over the tolerance and a pad still helps
proc pad_clock_branch {pin offset_script} {
  set added 0
  set offset [uplevel 1 $offset_script]
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  set xy [lmap value [$inst getLocation] {microns $value}]
  while {$offset > $::clock_balance_tolerance} {
    set best ""
    foreach cell $::clock_pad_cells {
      set pad [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_pad -net_name clock_pad -location $xy]
      estimate_parasitics -placement
      set next [uplevel 1 $offset_script]
      remove_buffers [list [get_full_name $pad]]
      estimate_parasitics -placement
      if {$best eq "" || abs($next) < abs([lindex $best 1])} {
        set best [list $cell $next]
      }
    }
    if {abs([lindex $best 1]) >= abs($offset)} {
      break
    }
    insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -buffer_name clock_pad -net_name clock_pad -location $xy
    estimate_parasitics -placement
    set offset [uplevel 1 $offset_script]
    incr added
  }
  return [list $added $offset]
}

proc mean_arrival {pins} {
  return [mean_of [lmap pin $pins {get_property $pin arrival_max_rise}]]
}
load_settings
set corners {SS FF}
open_stage 3_3_detail_place
apply_layers_and_cells

# tree, with the register files off it or behind their gates
# The tree builder would put ungated register files on a macro tree of
# their own, clocked well before the flip-flops around them. Their clock
# pins are taken off before the tree and hung on its nearest register leaf
# after. A gated pin stays on the tree behind its clock gate and a buffer of
# its own, since the pin loads a net like forty flip-flops and the gate
# alone gives too slow an edge: the gate goes beside the pin, and the tree
# builder balances the pin through gate and buffer, so that the pin arrives
# with the flip-flops and the gate's delay falls on its enable.
set detached {}
set macro_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $macro_clock_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock: [$inst getName]/$pin is not connected"
    }
    set gate [driver_instance [$iterm getNet]]
    if {$gate eq "" || ![is_clock_gate $gate]} {
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      error "clock: [$gate getName] must clock [$inst getName]/$pin alone"
    }
    lassign [$iterm getAvgXY] found x y
    set master [$gate getMaster]
    $gate setLocation [database_units [snap [expr {[microns $x] - [microns [$master getWidth]] - 1.0}] $site_width]] \
      [database_units [snap [microns $y] $row_height]]
    $gate setPlacementStatus PLACED
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [microns $x] [microns $y]] -buffer_name clkmacro -net_name clkmacro
    lappend macro_gates [$gate getName]
  }
}
puts "clock: [llength $macro_gates] register file clock pins behind their gates, [llength $detached] off the tree"
set tree_options [router_options TREE SKEW $clock_max_skew SLEW $clock_max_slew]
if {[info exists clock_trunk_cell]} {
  lappend tree_options {*}$clock_tree_options

  # The top's core_clk trunk: a root buffer at the port, a split under the
  # middle channel, a hub in the middle of that channel with equal arms to a
  # root on the centre line of each band, and one buffer in each outer channel
  # for the two slices beside it. The band roots take the band's flip-flops and
  # clock gates, and each slice pin gets a buffer of its own.
  set slices [find_instances $block_master *]
  set core [[block] getCoreArea]
  set core_y0 [microns [$core yMin]]
  set core_y1 [microns [$core yMax]]
  lassign [instance_box [lindex $slices 0]] - row_bottom - row_top
  set centre [expr {[llength $slices] / 2}]
  set middle [expr {([lindex [instance_box [lindex $slices $centre-1]] 2] + \
    [lindex [instance_box [lindex $slices $centre]] 0]) / 2}]
  set south_y [expr {($core_y0 + $row_bottom) / 2}]
  set north_y [expr {($row_top + $core_y1) / 2}]
  set hub_y [expr {($south_y + $north_y) / 2}]
  set split_y [expr {$row_bottom + $clock_channel_inset}]
  set clock_net [[block] findNet $block_clock]
  set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set port_x [microns [lindex [[[block] findBTerm $block_clock] getFirstPinLocation] 1]]

  # trunk
  set root [place_clock_buffer clock_root $clock_net $port_x [expr {$core_y0 + $row_height}]]
  set split [place_clock_buffer clock_split $root $middle $split_y]
  set hub [place_clock_buffer clock_hub $split $middle $hub_y]
  set south [place_clock_buffer clock_south $hub $middle $south_y]
  set north [place_clock_buffer clock_north $hub $middle $north_y]

  # slices
  foreach {west east} $slices {
    set x [expr {([lindex [instance_box $west] 2] + [lindex [instance_box $east] 0]) / 2}]
    set pair [place_clock_buffer clock_[$west getName]_[$east getName] $split $x $split_y]
    foreach slice [list $west $east] {
      set iterm [$slice findITerm $block_clock_pin]
      lassign [$iterm getAvgXY] - pin_x pin_y
      dict set pin_nets [$slice getName] [place_clock_buffer clock_[$slice getName] $pair \
        [microns $pin_x] [expr {[microns $pin_y] - $row_height}]]
    }
  }

  # sinks
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set net [dict get $pin_nets [$inst getName]]
    } else {
      lassign [instance_box $inst] x0 y0 x1 y1
      set net [expr {($y0 + $y1) / 2 > $hub_y ? $north : $south}]
    }
    $iterm disconnect
    $iterm connect $net
  }
  set band_roots [list $south $north]
  detailed_placement

  # The band trees are built of RVT cells alone, as the trunk and the
  # slices' trees are. Left free, the tree builder gives the clock gates SLVT
  # cells, balanced at the slow corner and late at the fast one.
  set_dont_use [concat [excluded_cells] [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]]

  # trees under the clock gates first, so that the band trees count them
  set gate_nets {}
  foreach inst [[block] getInsts] {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_clock_gate] || [$inst getName] in $macro_gates} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gate_nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  clock_tree_synthesis -clk_nets $gate_nets {*}$tree_options
  set other_clocks [lmap clock [get_clocks *] {
    expr {[get_name $clock] eq $block_clock ? [continue] : [get_nets -of_objects [get_ports [get_name $clock]]]}
  }]
  clock_tree_synthesis -clk_nets [concat [lmap net $band_roots {get_nets [$net getName]}] $other_clocks] {*}$tree_options
  unset_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
  set_dont_use [excluded_cells]
} else {
  clock_tree_synthesis {*}$tree_options
}

# A register file's clock pin loads a net like forty flip-flops, so each
# ungated pin gets a buffer of its own beside it. The buffer hangs either on
# the net above the nearest register leaf or on that leaf itself, whichever
# brings the pin closer to the arrival at the leaf's registers.
foreach entry $detached {
  lassign $entry name pin root
  set iterm [[[block] findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set best ""
  foreach leaf [register_leaves [[block] findNet $root]] {
    lassign [net_centre $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf below $root for $name/$pin"
  }
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $parent
  set load [get_pins $name/$pin]
  set buffer [[block] findInst [get_full_name [insert_buffer -buffer_cell $macro_clock_buffer \
    -load_pins $load -location [list $x $y] -buffer_name clkmacro -net_name clkmacro]]]

  set registers {}
  foreach register [$nearest getITerms] {
    if {[$register isInputSignal] && [[[$register getInst] getMaster] isSequential] &&
        !([info exists macro_clock_flop_leaves] && [is_clock_gate [$register getInst]])} {
      lappend registers [get_pins [$register getName /]]
    }
  }
  set input [$buffer findITerm A]
  set offsets {}
  foreach net [list $parent $nearest] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrivals [lmap register $registers {get_property $register arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend offsets [expr {[get_property $load arrival_max_rise] - $mean}]
  }
  lassign $offsets above under
  if {abs($above) <= abs($under)} {
    $input disconnect
    $input connect $parent
    set offset $above
  } else {
    set offset $under
  }
  puts [format "clock: %s on %s, %+.1f ps from the registers of %s" [get_full_name $load] \
    [$buffer getName] $offset [$nearest getName]]
}

# each gated pin against the mean of the flip-flops
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set flop_pins {}
foreach pin [all_registers -clock $block_clock -clock_pins] {
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
    lappend flop_pins $pin
  }
}
set flop_mean [mean_arrival $flop_pins]
foreach name $macro_gates {
  set gate [[block] findInst $name]
  set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set buffer [[lindex [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  set load [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  puts [format "clock: %s behind %s and %s, %+.1f ps from the flip-flops' mean" [$load getName /] $name \
    [$buffer getName] [expr {[get_property [get_pins [$load getName /]] arrival_max_rise] - $flop_mean}]]
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# the earlier band gets pads at its root, and the hub gets them too if the
# slices' registers arrive after the top's
if {[info exists clock_trunk_cell]} {
  estimate_parasitics -placement
  lassign [lmap net $band_roots {registers_below $net}] south north
  set top [concat $south $north]
  set offset_script {expr {[mean_arrival $north] - [mean_arrival $south]}}
  set root clock_south
  if {[eval $offset_script] < 0} {
    set offset_script {expr {[mean_arrival $south] - [mean_arrival $north]}}
    set root clock_north
  }
  lassign [pad_clock_branch [get_pins $root/A] $offset_script] added offset
  puts [format "clock: %s %d pads, bands %.1f ps apart" $root $added $offset]
  set file [open $block_latency_file]
  set inside [string trim [read $file]]
  close $file
  set pins [lmap slice [find_instances $block_master *] {get_pins [$slice getName]/$block_clock_pin}]
  set offset_script {expr {[mean_arrival $pins] + $inside - [mean_arrival $top]}}
  lassign [pad_clock_branch [get_pins clock_hub/A] $offset_script] added offset
  puts [format "clock: clock_hub %d pads, slices %+.1f ps from the top" $added $offset]
}

# The tree builder clocks a hardened block's pin early by the block's own
# insertion delay, as its timing view gives it, but the view's figure is the
# latest register and not the mean. Each block pin whose registers would then
# be clocked early by more than the tolerance gets buffers ahead of it. Late
# arrivals at the slow corner are compared, as the block's views give them.
if {[info exists block_latency_file]} {
  set file [open $block_latency_file]
  set inside [string trim [read $file]]
  close $file
  set arrivals {}
  foreach pin [all_registers -clock $block_clock -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst [find_instances $block_master *] {
    set pin [get_pins [$inst getName]/$block_clock_pin]
    set added 0
    while 1 {
      set arrival [get_property $pin arrival_max_rise]
      set early [expr {$mean - $inside - $arrival}]
      if {$early <= $block_clock_tolerance || $added >= 8} {
        break
      }
      insert_buffer -buffer_cell $block_clock_buffer -load_pins $pin -buffer_name clkblock -net_name clkblock \
        -location [lmap value [lrange [[$inst findITerm $block_clock_pin] getAvgXY] 1 2] {microns $value}]
      incr added
      estimate_parasitics -placement
    }
    puts [format "clock: %s registers %+.1f ps from the mean of %.1f ps, %d buffers added" [$inst getName] \
      [expr {-$early}] $mean $added]
  }
}

# the port budgets move to the mean arrival of the built tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
report_clock_tree 4_1_clock_tree
report_stage_timing 4_1_clock_tree_before_repair

# setup at SS, hold at FF
repair_timing -setup -setup_margin $setup_margin {*}[router_options REPAIR]
repair_timing -hold -hold_margin $hold_margin {*}[router_options REPAIR]
keep_repeaters_in_channels
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_utilization
report_clock_tree 4_1_clock_tree
report_stage_timing 4_1_clock_tree
save_stage 4_1_clock_tree
