source flow/procs.tcl

# each signal net's pins with the places of their cells, to tell which nets
# a repair has touched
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

# flip-flops of each branch of a band tree, keyed by the buffer above the
# leaf buffer, or by the leaf buffer where the trunk drives it
proc clock_branches {clock} {
  set branches {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set leaf [driver_instance [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$leaf eq "" || ![is_clock_buffer $leaf] || [string match clock_* [$leaf getName]]} {
      continue
    }
    set parent [driver_instance [[clock_input $leaf] getNet]]
    if {$parent ne "" && [is_clock_buffer $parent] && ![string match clock_* [$parent getName]]} {
      set leaf $parent
    }
    dict lappend branches [$leaf getName] $pin
  }
  return $branches
}

# The clock report judges each corner on its own, by the rise arrival
# midway between early and late. With both corners loaded, the pin
# properties give only the late arrival at the slow corner and the early one
# at the fast corner. At the slow corner the early arrival at a flip-flop
# runs 12 to 19% below the late one, not the 10% of the derates, and the
# spread differs from leaf to leaf, so each corner's pair is read from
# report_arrival.
proc corner_arrivals {pin} {
  set head "($::block_clock ^) r "
  set arrivals {}
  foreach corner $::corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock: no arrival of $::block_clock at [get_full_name $pin] at $corner"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# mean arrival of the pins at each corner
proc mean_arrivals {pins} {
  set sums [lmap corner $::corners {expr {0.0}}]
  foreach pin $pins {
    set sums [lmap sum $sums arrival [corner_arrivals $pin] {expr {$sum + $arrival}}]
  }
  return [lmap sum $sums {expr {$sum / [llength $pins]}}]
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

proc offset_score {offset} {
  return [tcl::mathfunc::max {*}[lmap value $offset {expr {abs($value)}}]]
}

# Resizes a branch's buffer, or pads its input if the branch is early, to the
# choice that brings the offsets at both corners nearest zero without a
# slower clock edge than the limit given (the tree's limit unless named) or
# than the branch has already. A branch early at both corners tries only
# smaller sizes, and one late at both only larger ones. Returns the nets it
# changed.
proc trim_branch {name offset_script pins {base_limit ""} {tolerance ""}} {
  set inst [[block] findInst $name]
  set offset [uplevel 1 $offset_script]
  set score [offset_score $offset]
  if {$tolerance eq ""} {
    set tolerance $::clock_trim_tolerance
  }
  if {$score <= $tolerance} {
    return {}
  }
  if {$base_limit eq ""} {
    set base_limit $::clock_max_slew
  }
  set slew_limit [expr {max($base_limit, [worst_slew $pins])}]
  set original [[$inst getMaster] getName]
  set input [get_pins $name/[[[clock_input $inst] getMTerm] getName]]
  set xy [lmap value [$inst getLocation] {microns $value}]
  set best [list $score $original ""]
  set index [lsearch -exact $::clock_trim_cells $original]
  set sizes $::clock_trim_cells
  if {$index >= 0 && [tcl::mathfunc::max {*}$offset] <= 0} {
    set sizes [lrange $sizes 0 $index-1]
  } elseif {$index >= 0 && [tcl::mathfunc::min {*}$offset] >= 0} {
    set sizes [lrange $sizes $index+1 end]
  }
  foreach cell $sizes {
    replace_cell $name $cell
    set trial [offset_score [uplevel 1 $offset_script]]
    if {$trial < [lindex $best 0] && [worst_slew $pins] <= $slew_limit} {
      set best [list $trial $cell ""]
    }
  }

  # A faster threshold flavour of the same cell keeps its footprint and pins,
  # so its wires stay. It is taken where it brings a late branch within the
  # tolerance or nearer than any size does.
  set flavoured 0
  if {[info exists ::clock_trim_flavours] && [tcl::mathfunc::min {*}$offset] >= 0} {
    foreach flavour $::clock_trim_flavours {
      if {![regsub {_R$} $original "_$flavour" cell] || [[ord::get_db] findMaster $cell] eq "NULL"} {
        continue
      }
      replace_cell $name $cell
      set trial [offset_score [uplevel 1 $offset_script]]
      if {[worst_slew $pins] <= $slew_limit && ($trial < [lindex $best 0] || ($trial <= $tolerance && !$flavoured))} {
        set best [list $trial $cell ""]
        set flavoured 1
      }
    }
  }
  replace_cell $name $original
  if {[tcl::mathfunc::min {*}$offset] < 0} {
    foreach cell $::clock_pad_cells {
      set pad [insert_buffer -buffer_cell $cell -load_pins $input -buffer_name clock_trim -net_name clock_trim -location $xy]
      set trial [offset_score [uplevel 1 $offset_script]]
      set slew [worst_slew $pins]
      remove_buffers [list [get_full_name $pad]]
      if {$trial < [lindex $best 0] && $slew <= $slew_limit} {
        set best [list $trial $original $cell]
      }
    }
  }
  lassign $best after cell pad
  if {$after > $score - 1.0} {
    return {}
  }
  replace_cell $name $cell
  if {$pad ne ""} {
    insert_buffer -buffer_cell $pad -load_pins $input -buffer_name clock_trim -net_name clock_trim -location $xy
  }
  puts [format "clock: %s from %+.1f and %+.1f ps to %.1f ps, as %s%s" $name {*}$offset $after $cell \
    [expr {$pad eq "" ? "" : " behind $pad"}]]
  if {$flavoured} {
    return {}
  }
  return [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
}

# A flip-flop that a leaf buffer of any size reaches with too slow an edge,
# over a long wire, gets a buffer of its own beside it, fed from the net that
# feeds the leaf, so that it stays at the leaf's depth. Of the sizes, the one
# that meets the tree's slew limit and brings the flip-flop nearest the mean
# arrival at both corners is kept, while the leaf's other flip-flops that
# met the limit still meet it. Returns the nets whose pins changed.
proc clone_leaf_for_slow_sinks {leaf group means} {
  set feed [[clock_input $leaf] getNet]
  set output [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set leaf_net [$output getNet]
  set changed {}
  set fast [lmap pin $group {expr {[worst_slew [list $pin]] <= $::clock_max_slew ? $pin : [continue]}}]
  foreach pin $group {
    if {$pin in $fast || [worst_slew [list $pin]] <= $::clock_max_slew} {
      continue
    }
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    set xy [lmap value [$inst getLocation] {microns $value}]
    set before [worst_slew [list $pin]]
    set best {}
    foreach cell $::clock_trim_cells {
      set clone [[block] findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name clock_sink -net_name clock_sink -location $xy]]]
      set input [clock_input $clone]
      $input disconnect
      $input connect $feed
      set offset [lmap value [mean_arrivals [list $pin]] mean $means {expr {$value - $mean}}]
      set slew [expr {max([worst_slew [list $pin]], [llength $fast] ? [worst_slew $fast] : 0.0)}]
      $input disconnect
      $input connect $leaf_net
      remove_buffers [list [$clone getName]]
      if {$slew <= $::clock_max_slew && ($best eq "" || [offset_score $offset] < [lindex $best 0])} {
        set best [list [offset_score $offset] $cell $offset $slew]
      }
    }
    if {$best eq ""} {
      puts [format "clock: no buffer beside %s brings its edge within %.0f ps" [get_full_name $pin] $::clock_max_slew]
      continue
    }
    lassign $best score cell offset slew
    set clone [[block] findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name clock_sink -net_name clock_sink -location $xy]]]
    set input [clock_input $clone]
    $input disconnect
    $input connect $feed
    puts [format "clock: %s behind its own %s from %s, edge %.1f ps instead of %.1f, %+.1f and %+.1f ps from the mean" \
      [get_full_name $pin] $cell [$feed getName] $slew $before {*}$offset]
    lappend changed [$feed getName] [$leaf_net getName] [[[lindex [lmap iterm [$clone getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] getName]
  }
  return $changed
}

# leaf buffers whose routed edge at a flip-flop is slower than the tree's
# limit get the smallest larger size that meets it; a buffer smaller than
# any in the list, which the tree builder can leave, may take every size
proc sharpen_clock_leaves {pins} {
  set means [mean_arrivals $pins]
  set leaves {}
  foreach pin $pins {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    set leaf [driver_instance [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    dict lappend leaves [$leaf getName] $pin
  }
  set changed {}
  dict for {name group} $leaves {
    if {[worst_slew $group] <= $::clock_max_slew} {
      continue
    }
    set inst [[block] findInst $name]
    set original [[$inst getMaster] getName]
    set index [lsearch -exact $::clock_trim_cells $original]
    if {$index < 0 && ![string match BUF* $original]} {
      continue
    }
    set sizes [lrange $::clock_trim_cells [expr {$index + 1}] end]
    foreach cell $sizes {
      replace_cell $name $cell
      if {[worst_slew $group] <= $::clock_max_slew} {
        break
      }
    }
    if {[worst_slew $group] > $::clock_max_slew} {
      replace_cell $name $original
      lappend changed {*}[clone_leaf_for_slow_sinks $inst $group $means]
      continue
    }
    puts [format "clock: %s as %s, for edges within %.0f ps" $name [[$inst getMaster] getName] $::clock_max_slew]
    lappend changed {*}[lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
  }
  return $changed
}

# Routed, a branch of a band tree can arrive ten picoseconds or more before
# or after the tree builder's estimate, so the band roots, the branches below
# them, the leaves with slow edges and each slice's pin buffer are trimmed on
# the extracted routes against the mean of the top's flip-flops. The views
# give the slices' mean late arrival at each corner, with the constraints'
# late derate of 1.05 in it, so a slice's registers count from its pin by
# that figure over 1.05. Returns the nets whose pins changed.
proc trim_clock_tree {} {
  set branches [clock_branches $::block_clock]
  set pins [concat {*}[dict values $branches]]
  set changed {}

  # a band root moves its own band alone, so the other flip-flops' share of
  # the mean is taken once
  foreach name $::clock_band_roots {
    set below [dict create]
    foreach pin [registers_below [[[[block] findInst $name] findITerm Y] getNet]] {
      dict set below $pin 1
    }
    set group [lmap pin $pins {expr {[dict exists $below $pin] ? $pin : [continue]}}]
    set others [lmap pin $pins {expr {[dict exists $below $pin] ? [continue] : $pin}}]
    set share [lmap mean [mean_arrivals $others] {expr {$mean * [llength $others] / [llength $pins]}}]
    set weight [expr {double([llength $group]) / [llength $pins]}]
    lappend changed {*}[trim_branch $name {
      lmap value [mean_arrivals $group] other $share {expr {(1.0 - $weight) * $value - $other}}
    } $group]
  }

  set means [mean_arrivals $pins]
  foreach name [lsort [dict keys $branches]] {
    set group [dict get $branches $name]
    lappend changed {*}[trim_branch $name {
      lmap value [mean_arrivals $group] mean $means {expr {$value - $mean}}
    } $group]
  }
  lappend changed {*}[sharpen_clock_leaves $pins]
  set means [mean_arrivals $pins]
  set inside {}
  foreach corner $::corners {
    set file [open [string map [list _SS. _$corner.] $::block_latency_file]]
    lappend inside [expr {[string trim [read $file]] / 1.05}]
    close $file
  }
  foreach slice [find_instances $::block_master *] {
    set pin [get_pins [$slice getName]/$::block_clock_pin]
    set driver [driver_instance [[$slice findITerm $::block_clock_pin] getNet]]
    lappend changed {*}[trim_branch [$driver getName] {
      lmap value [mean_arrivals [list $pin]] own $inside mean $means {expr {$value + $own - $mean}}
    } [list $pin]]
  }
  return [lsort -unique $changed]
}

# flip-flops grouped by the leaf buffer that clocks them, with the clock
# gates' own clock pins, the register files and the slices left out, as the
# clock report counts them
proc leaf_groups {clock} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    set leaf [driver_instance [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$leaf eq "" || ![is_clock_buffer $leaf]} {
      continue
    }
    dict lappend groups [$leaf getName] $pin
  }
  return $groups
}

# earliest and latest arrival of the pins at each corner, the earliest first
proc arrival_range {pins} {
  set arrivals [lmap pin $pins {corner_arrivals $pin}]
  set lows {}
  set highs {}
  foreach index [lsearch -all $::corners *] {
    set column [lmap arrival $arrivals {lindex $arrival $index}]
    lappend lows [tcl::mathfunc::min {*}$column]
    lappend highs [tcl::mathfunc::max {*}$column]
  }
  return [concat $lows $highs]
}

# How far a group of flip-flops lies outside a window at each corner: below
# its floor as a negative figure, above its ceiling as a positive one, and 0
# within it.
proc window_offsets {pins window} {
  set count [llength $::corners]
  set range [arrival_range $pins]
  set offsets {}
  foreach low [lrange $range 0 $count-1] high [lrange $range $count end] \
      floor [lrange $window 0 $count-1] ceiling [lrange $window $count end] {
    lappend offsets [expr {$low < $floor ? $low - $floor : ($high > $ceiling ? $high - $ceiling : 0.0)}]
  }
  return $offsets
}

# the window that the aim allows below the latest flip-flop at each corner
proc skew_window {pins} {
  set latest [lrange [arrival_range $pins] [llength $::corners] end]
  return [concat [lmap late $latest {expr {$late - $::clock_skew_aim}}] $latest]
}

# At each corner, the window of the aim's width that the fewest leaves lie
# outside, by more than the tolerance, and of those the one that leaves the
# least time outside. Its floor is taken among the leaves' earliest arrivals
# and their latest less the aim.
proc centred_window {groups} {
  set count [llength $::corners]
  set tolerance [skew_tolerance]
  set ranges [lmap group [dict values $groups] {arrival_range $group}]
  set floors {}
  foreach index [lsearch -all $::corners *] {
    set lows [lmap range $ranges {lindex $range $index}]
    set highs [lmap range $ranges {lindex $range $index+$count}]
    set best {}
    foreach floor [concat $lows [lmap high $highs {expr {$high - $::clock_skew_aim}}]] {
      set ceiling [expr {$floor + $::clock_skew_aim}]
      set outside 0
      set time 0.0
      foreach low $lows high $highs {
        set excess [expr {max(0.0, $floor - $low) + max(0.0, $high - $ceiling)}]
        if {$excess > $tolerance} {
          incr outside
        }
        set time [expr {$time + $excess}]
      }
      if {[llength $best] == 0 || $outside < [lindex $best 0] ||
          ($outside == [lindex $best 0] && $time < [lindex $best 1])} {
        set best [list $outside $time $floor]
      }
    }
    lappend floors [lindex $best 2]
  }
  return [concat $floors [lmap floor $floors {expr {$floor + $::clock_skew_aim}}]]
}

proc register_window {groups} {
  if {[info exists ::clock_window_centred] && $::clock_window_centred} {
    return [centred_window $groups]
  }
  return [skew_window [concat {*}[dict values $groups]]]
}

proc skew_tolerance {} {
  return [expr {[info exists ::clock_skew_tolerance] ? $::clock_skew_tolerance : $::clock_trim_tolerance}]
}

# leaves with a flip-flop outside the window at either corner
proc leaves_outside {groups window} {
  set outside {}
  dict for {name group} $groups {
    if {[offset_score [window_offsets $group $window]] > [skew_tolerance]} {
      lappend outside $name
    }
  }
  return $outside
}

# A clock gate whose flip-flops arrive more than clock_gate_lift ps after
# the mean of all is moved up the tree, onto the net that feeds the buffer
# which clocks it, behind a buffer of its own. Of the buffer sizes, the one
# that brings its flip-flops nearest the mean at both corners within the
# tree's slew limit is kept, if it gains a picosecond. Returns the nets whose
# pins changed.
proc lift_clock_gates {pins} {
  set means [mean_arrivals $pins]
  set changed {}
  foreach gate [[block] getInsts] {
    if {![is_clock_gate $gate]} {
      continue
    }
    set input [clock_input $gate]
    set feeder [driver_instance [expr {$input eq "" ? "NULL" : [$input getNet]}]]
    if {$feeder eq "" || ![is_clock_buffer $feeder] || [clock_input $feeder] eq ""} {
      continue
    }
    set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set group [registers_below [$output getNet]]
    if {[llength $group] == 0} {
      continue
    }
    set offset [lmap value [mean_arrivals $group] mean $means {expr {$value - $mean}}]
    if {[lindex $offset 0] <= $::clock_gate_lift} {
      continue
    }
    set old_net [$input getNet]
    set new_net [[clock_input $feeder] getNet]
    set slew_limit [expr {max($::clock_max_slew, [worst_slew $group])}]
    set pin [get_pins [$input getName /]]
    set xy [lmap value [$gate getLocation] {microns $value}]
    set best [list [offset_score $offset] ""]
    $input disconnect
    $input connect $new_net
    foreach cell [concat $::clock_pad_cells $::clock_trim_cells] {
      set pad [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_lift -net_name clock_lift -location $xy]
      set trial [lmap value [mean_arrivals $group] mean $means {expr {$value - $mean}}]
      set slew [worst_slew $group]
      remove_buffers [list [get_full_name $pad]]
      if {[offset_score $trial] < [lindex $best 0] && $slew <= $slew_limit} {
        set best [list [offset_score $trial] $cell $trial]
      }
    }
    lassign $best after cell trial
    if {$cell eq "" || $after > [offset_score $offset] - 1.0} {
      $input disconnect
      $input connect $old_net
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_lift -net_name clock_lift -location $xy
    puts [format "clock: %s moved from %s onto %s behind %s, from %+.1f and %+.1f ps to %+.1f and %+.1f ps" \
      [$gate getName] [$old_net getName] [$new_net getName] $cell {*}$offset {*}$trial]
    lappend changed [$old_net getName] [$new_net getName] [[$input getNet] getName]
  }
  return $changed
}

# Each leaf whose flip-flops lie outside the level's window is resized, or
# padded at its input, towards it. Returns the nets whose pins changed.
proc trim_register_skew {} {
  set groups [leaf_groups $::block_clock]
  set window [register_window $groups]
  puts [format "clock: window %.1f to %.1f ps at the slow corner, %.1f to %.1f ps at the fast one" \
    [lindex $window 0] [lindex $window 2] [lindex $window 1] [lindex $window 3]]
  set changed {}
  set slew_limit [expr {[info exists ::clock_leaf_slew_limit] ? $::clock_leaf_slew_limit : $::clock_slew_limit_slow}]
  foreach name [leaves_outside $groups $window] {
    set group [dict get $groups $name]
    lappend changed {*}[trim_branch $name {window_offsets $group $window} $group $slew_limit [skew_tolerance]]
  }

  # A resized leaf loads its parent net otherwise, which moves its
  # neighbours, so on the top the leaves that this pushed out get a second
  # pass.
  if {[info exists ::clock_band_roots]} {
    foreach name [leaves_outside $groups $window] {
      set group [dict get $groups $name]
      lappend changed {*}[trim_branch $name {window_offsets $group $window} $group $slew_limit [skew_tolerance]]
    }
  }
  puts "clock: [llength [leaves_outside [leaf_groups $::block_clock] $window]] leaves still outside the window after the trims"
  return [lsort -unique $changed]
}

# register clock pins whose edge at the slow corner is slower than the
# level's limit there, which stands for the tree's limit at the typical
# corner; register file and block clock pins are held to 95% of the tree's
# limit at the slow corner itself, as the own clock report holds them
proc slow_clock_pins {} {
  set slow {}
  foreach pin [all_registers -clock $::block_clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    if {[get_property $pin slew_max] > $::clock_slew_limit_slow} {
      lappend slow $pin
    }
  }
  return $slow
}

# the clock buffers that drive register file clock pins, with the slowest
# edge at the buffer's output or the pin, both edges at the slow corner
proc macro_clock_buffers {} {
  set buffers {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $::macro_clock_masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach name $::macro_clock_pins {
      set buffer [driver_instance [[$inst findITerm $name] getNet]]
      if {$buffer eq "" || ![is_clock_buffer $buffer]} {
        continue
      }
      set slew [expr {max([get_property [get_pins [$inst getName]/$name] slew_max],
                          [get_property [get_pins [$buffer getName]/Y] slew_max])}]
      dict set buffers [$buffer getName] $slew
    }
  }
  return $buffers
}

# The own clock report holds register file clock pins, their buffers and
# gates to the tree's limit at the slow corner itself. A buffer whose edge
# comes within 5% of it takes the next larger size until it meets that.
proc sharpen_macro_buffers {} {
  set limit [expr {0.95 * $::clock_max_slew}]
  set changed {}
  dict for {name slew} [macro_clock_buffers] {
    if {$slew <= $limit} {
      continue
    }
    set inst [[block] findInst $name]
    set original [[$inst getMaster] getName]
    set index [lsearch -exact $::clock_trim_cells $original]
    set after $slew
    foreach cell [lrange $::clock_trim_cells [expr {$index + 1}] end] {
      replace_cell $name $cell
      set after [dict get [macro_clock_buffers] $name]
      if {$after <= $limit} {
        break
      }
    }
    puts [format "clock: %s as %s, edge %.1f ps instead of %.1f" $name [[$inst getMaster] getName] $after $slew]
    lappend changed {*}[lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
  }
  return $changed
}

proc slow_macro_buffers {} {
  set limit [expr {0.95 * $::clock_max_slew}]
  return [llength [lmap slew [dict values [macro_clock_buffers]] {expr {$slew > $limit ? $slew : [continue]}}]]
}

proc clock_trims_off {} {
  set groups [leaf_groups $::block_clock]
  set window [register_window $groups]
  set outside [llength [leaves_outside $groups $window]]
  set range [arrival_range [concat {*}[dict values $groups]]]
  puts [format "clock: flip-flops at %.1f to %.1f ps at the slow corner and %.1f to %.1f ps at the fast one" \
    {*}[lmap index {0 2 1 3} {lindex $range $index}]]
  puts [format "clock: %d leaves with flip-flops outside %.1f to %.1f ps at the slow corner or %.1f to %.1f ps at the fast one" \
    $outside [lindex $window 0] [lindex $window 2] [lindex $window 1] [lindex $window 3]]
  return $outside
}

# corners at which the flip-flops spread over more than the tree's limit
proc clock_spread_over {} {
  set count [llength $::corners]
  set range [arrival_range [concat {*}[dict values [leaf_groups $::block_clock]]]]
  set over 0
  foreach low [lrange $range 0 $count-1] high [lrange $range $count end] {
    if {$high - $low > $::clock_max_skew} {
      incr over
    }
  }
  return $over
}

# Each register file clock pin follows the flip-flops as the trims move
# them: its own buffer is resized, or padded at its input, towards their mean
# arrival at both corners, with edges held to 90% of the tree's limit since
# the own clock report judges these pins at the slow corner itself. Its clock gate hangs higher in the tree and would
# otherwise stay where the tree stage left it, early by what the trims add.
proc trim_macro_pins {} {
  set flops {}
  foreach pin [all_registers -clock $::block_clock -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend flops $pin
    }
  }
  set means [mean_arrivals $flops]
  set changed {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $::macro_clock_masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach name $::macro_clock_pins {
      set pin [get_pins [$inst getName]/$name]
      set buffer [driver_instance [[$inst findITerm $name] getNet]]
      if {$buffer eq "" || ![is_clock_buffer $buffer]} {
        continue
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      lappend changed {*}[trim_branch [$buffer getName] {
        lmap value [mean_arrivals [list $pin]] mean $means {expr {$value - $mean}}
      } [list $pin [get_pins [$buffer getName]/A]] [expr {0.9 * $::clock_max_slew}]]
    }
  }
  return $changed
}

# The first rounds move whole parts of the tree: the top's band roots,
# branches and slice pins, or the slice's late clock gates, which arrive up
# to 30 ps after its free branches. A trimmed branch is routed again and can
# then land a few picoseconds off the estimate it was trimmed on, so on a
# level with a skew aim the leaves are trimmed in every later round as well,
# on the routes that the round before left, until none lies outside the
# window.
proc trim_clock {round} {
  set coarse [expr {$round <= $::clock_trim_rounds}]
  if {$coarse && [info exists ::clock_band_roots]} {
    return [lsort -unique [concat [trim_clock_tree] [trim_macro_pins]]]
  }
  set changed {}
  if {$coarse} {
    set groups [leaf_groups $::block_clock]
    set changed [lift_clock_gates [concat {*}[dict values $groups]]]
  }
  if {[info exists ::clock_skew_aim]} {
    lappend changed {*}[trim_register_skew]
  }
  if {$coarse} {
    lappend changed {*}[trim_macro_pins]
  }
  return [lsort -unique $changed]
}

# The last round's routes can leave a net too slow at its load, where the
# router took a long way round. The driver of each such net then takes the
# same cell in a faster threshold flavour, which keeps its footprint and
# pins, so no wire moves. Returns the number of drivers swapped.
proc swap_slow_drivers {} {
  with_scan_enable_free {
    with_output_to_variable report {report_check_types -max_slew -violators}
  }
  set swapped 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver [driver_instance $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    foreach flavour {L SL} {
      if {![regsub {_(R|L)$} $master "_$flavour" faster] || $faster eq $master ||
          [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
      }
      replace_cell [$driver getName] $faster
      with_scan_enable_free {
        set slew [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
      }
      puts [format "eco: %s as %s, slew at %s %.1f and %.1f" [$driver getName] $faster $name $slew $fall]
      set master $faster
      incr swapped
      with_scan_enable_free {
        with_output_to_variable again {report_check_types -max_slew -violators}
      }
      if {[string first "$name " $again] < 0} {
        break
      }
    }
  }
  return $swapped
}

# Nets named by a slew or load violation in a report of report_check_types.
# Their routes are destroyed in the next round along with the changed nets,
# since a short net that misses its slew has most often taken a long way
# round a crowded place, and its route is not changed otherwise.
proc violating_nets {report} {
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

load_settings
set corners {SS FF}
set clock_tree_built 1
open_stage 5_2_detail_route
apply_layers_and_cells
set bottom_layer [lindex [split $signal_layers -] 0]

# Rounds of repair on the extracted routes while setup, hold, slew or load
# is missed. The nets whose pins change or move lose their wires and are
# routed again; the others keep theirs. The routes of the last round are
# checked once more: a net still too slow gets a faster flavour of its
# driver, and the stage fails if anything is still missed. The slew limit is held 15%
# tighter here, since the sign-off's extraction read up to 10% more slew on
# long nets than this one.
set_max_transition [expr {0.85 * $max_slew}] [current_design]

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [stage_path 5_3_eco.spef]
  read_spef [stage_path 5_3_eco.spef]

  # the port budgets follow the tree as each round leaves it, as they do at
  # sign-off, where they count from the register nearest the mean arrival
  read_constraints
  report_stage_timing 5_3_eco_before_$round
  with_scan_enable_free {
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  }
  set clock_off [expr {[info exists clock_skew_aim] ? [clock_trims_off] : 0}]

  # The top's trims aim inside the tree's limit, and each round's routes
  # move a leaf by a picosecond or more, so after the last round its
  # flip-flops' spread is held to the limit itself.
  if {$round > $eco_rounds && $clock_off > 0 && [info exists clock_window_centred]} {
    set clock_off [clock_spread_over]
  }
  set slow_pins [slow_clock_pins]
  set slow_buffers [slow_macro_buffers]
  puts [format "clock: %d register clock pins slower than %.0f ps and %d register file clock buffers slower than %.0f ps at the slow corner" \
    [llength $slow_pins] $clock_slew_limit_slow $slow_buffers [expr {0.95 * $clock_max_slew}]]
  incr clock_off [expr {[llength $slow_pins] + $slow_buffers}]
  if {[worst_slack_of max] >= 0 && [worst_slack_of min] >= 0 && ![string match *VIOLATED* $limits] && $clock_off == 0} {
    puts "eco: setup, hold, slew and load met on the routed layout after [expr {$round - 1}] rounds"
    break
  }
  if {$round > $eco_rounds && [string match *VIOLATED* $limits] && [swap_slow_drivers] > 0} {
    with_scan_enable_free {
      with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    }
    if {[worst_slack_of max] >= 0 && [worst_slack_of min] >= 0 && ![string match *VIOLATED* $limits] && $clock_off == 0} {
      puts "eco: setup, hold, slew and load met on the routed layout after $eco_rounds rounds and faster drivers"
      break
    }
  }
  if {$round > $eco_rounds} {
    save_stage 5_3_eco
    error [format "eco: after %d rounds of repair: worst setup slack %s, worst hold slack %s, %s, %d clock leaves, corners or pins off" \
      $eco_rounds [worst_slack_of max] [worst_slack_of min] \
      [expr {[string match *VIOLATED* $limits] ? "slew or load missed" : "slew and load met"}] $clock_off]
  }

  set slow_nets [violating_nets $limits]
  set before [net_pin_places]
  remove_fillers
  global_route -start_incremental
  set retimed {}
  if {[llength $slow_pins] > 0} {
    lappend retimed {*}[sharpen_clock_leaves $slow_pins]
  }
  if {$slow_buffers > 0} {
    lappend retimed {*}[sharpen_macro_buffers]
  }
  if {[info exists clock_trim_rounds]} {
    lappend retimed {*}[trim_clock $round]
  }
  with_scan_enable_free {
    repair_design -cap_margin 10
  }
  repair_timing -setup -setup_margin $setup_margin {*}[router_options REPAIR]
  repair_timing -hold -hold_margin $hold_margin {*}[router_options REPAIR]
  keep_repeaters_in_channels
  detailed_placement
  set changed 0
  dict for {net places} [net_pin_places] {
    if {![dict exists $before $net] || [dict get $before $net] ne $places || $net in $retimed || $net in $slow_nets} {
      set wire [[[block] findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: round $round routes $changed nets again"
  global_route -end_incremental -congestion_report_file [stage_path 5_3_congestion.rpt]
  detailed_route -output_drc [stage_path 5_3_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
  set violations [detailed_route_violations [stage_path 5_3_route_drc.rpt]]
  puts "route: $violations violations left"
  filler_placement $filler_cells
  global_connect
  if {$violations > 0} {
    save_stage 5_3_eco
    error "route: $violations violations left, see [stage_path 5_3_route_drc.rpt]"
  }
}
check_placement -verbose
check_supplies
save_stage 5_3_eco
