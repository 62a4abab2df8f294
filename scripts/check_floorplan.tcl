source flow/procs.tcl
load_settings
open_stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_CASE)]} {
  puts "floorplan: checking with $::env(CHECK_CASE) applied"
  source $::env(CHECK_CASE)
}

set faults 0
set kinds {}
proc fault {kind text} {
  incr ::faults
  dict incr ::kinds $kind
  if {[dict get $::kinds $kind] <= 20} {
    puts "floorplan: $kind: $text"
  }
}

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# utilization: from the plan's start up to the placed limit
set utilization [report_utilization]
if {$utilization < [lindex $starting_utilization 0] || $utilization > $placed_utilization_max} {
  fault utilization [format "%.1f %% outside %.1f to %.1f %%" [expr {100 * $utilization}] \
    [expr {100 * [lindex $starting_utilization 0]}] [expr {100 * $placed_utilization_max}]]
}

# macros: legal, unturned, and each pin edge facing its partner across a channel
if {[catch {check_macros} message]} {
  fault macro $message
}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fault orientation "[$inst getName] is $orientation, the straps cross its supply pins only in R0 or MY"
    continue
  }
  if {[[$inst getMaster] getName] eq "dqe_slice"} {
    if {$orientation ne "R0"} {
      fault orientation "[$inst getName] is $orientation, every slice is R0"
    }
    continue
  }
  lassign [instance_box $inst] x0 y0 x1 y1
  set partner ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $inst || [[$other getMaster] getName] eq "dqe_slice"} {
      continue
    }
    lassign [instance_box $other] u0 v0 u1 v1
    if {$v0 >= $y1 || $v1 <= $y0} {
      continue
    }
    set distance [expr {$orientation eq "MY" ? $u0 - $x1 : $x0 - $u1}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  set facing [expr {$orientation eq "MY" ? "R0" : "MY"}]
  if {$partner eq "" || [$partner getOrient] ne $facing} {
    fault orientation "[$inst getName] ($orientation) has no $facing partner across its pin edge"
  } elseif {$gap < $pin_channel_min} {
    fault channel [format "%s to %s is %.3f um, under %.1f um" [$inst getName] [$partner getName] $gap $pin_channel_min]
  }
}

# keep-outs: no standard cell within the halo of a macro
set keepouts [lmap inst $macros {
  lassign [instance_box $inst] x0 y0 x1 y1
  list $inst [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
    [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]
}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [instance_box $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout macro u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fault keep-out "[$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}

# pins: each group on its edge and stretch, on a routing layer of the level
proc edge_of {bterm} {
  global die_width die_height
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$y0 < 0.5} { return [list bottom [expr {($x0 + $x1) / 2 / $die_width}] $layer] }
      if {$y1 > $die_height - 0.5} { return [list top [expr {($x0 + $x1) / 2 / $die_width}] $layer] }
      if {$x0 < 0.5} { return [list left [expr {($y0 + $y1) / 2 / $die_height}] $layer] }
      if {$x1 > $die_width - 0.5} { return [list right [expr {($y0 + $y1) / 2 / $die_height}] $layer] }
    }
  }
  return {none 0 none}
}
set top_layer_number [[[[block] getTech] findLayer $top_routing_layer] getRoutingLevel]
foreach {edge patterns from to} $pin_rules {
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    lassign [edge_of $bterm] side place layer
    if {$side ne $edge || $place < $from - 0.005 || $place > $to + 0.005} {
      fault "pin side" [format "%s is on %s at %.3f, expected %s %.3f to %.3f" $name $side $place $edge $from $to]
    }
    if {$layer eq "none" || [[[[block] getTech] findLayer $layer] getRoutingLevel] > $top_layer_number} {
      fault "routing layer" "$name is on $layer, above $top_routing_layer"
    }
  }
}

# consumer port k above the k-th eighth of the width
if {[info exists consumer_pins]} {
  foreach signal $consumer_pins {
    set bits [port_bits $signal]
    set field [expr {[llength $bits] / $consumer_ports}]
    foreach name $bits index [lsearch -all $bits *] {
      set port [expr {$index / $field}]
      lassign [edge_of [[block] findBTerm $name]] side place
      if {$side ne "top" || $place < double($port) / $consumer_ports - 0.005 ||
          $place > double($port + 1) / $consumer_ports + 0.005} {
        fault "pin side" [format "%s of consumer port %d is on %s at %.3f" $name $port $side $place]
      }
    }
  }
}

# routing layers: the flow's settings and the supply pins against the specification's limits
set limits_file signoff/$level.limits.toml
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
  fault "routing layer" "no top_layer or top_supply_layer in $limits_file"
} else {
  if {$top_routing_layer ne $limit_layer || [lindex [split $signal_layers -] 1] ne $limit_layer ||
      [lindex [split $clock_layers -] 1] ne $limit_layer} {
    fault "routing layer" "settings route to $signal_layers and $clock_layers, the limit is $limit_layer"
  }
  foreach net [list $power_net $ground_net] {
    set pin_layers {}
    foreach bterm [[[block] findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set supply_level [[[[block] getTech] findLayer $limit_supply_layer] getRoutingLevel]
    if {$limit_supply_layer ni [dict keys $pin_layers]} {
      fault "routing layer" "$net has no pin on $limit_supply_layer"
    }
    foreach layer [dict keys $pin_layers] {
      if {[[[[block] getTech] findLayer $layer] getRoutingLevel] > $supply_level} {
        fault "routing layer" "$net has a pin on $layer, above $limit_supply_layer"
      }
    }
  }
}

# scan chains, once stitched: each runs from its scan_in to its scan_out on one
# clock through every flop once, and ends on no synchroniser's first stage
proc next_links {net} {
  set links {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend links $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [$bterm getName]
      }
    }
  }
  return $links
}

set scan_flops [lmap inst [[block] getInsts] {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]
set stitched [llength [lmap inst $scan_flops {expr {[[$inst findITerm SI] getNet] ne "NULL" ? $inst : [continue]}}]]
if {$stitched == 0} {
  puts "floorplan: scan chains not stitched yet, not checked"
} else {
  set on_chain {}
  foreach {clock first count} $scan_chains {
    set clocked {}
    foreach cell [all_registers -clock $clock -cells] {
      dict set clocked [[[block] findInst [get_full_name $cell]] getName] 1
    }
    set lengths {}
    for {set port $first} {$port < $first + $count} {incr port} {
      set net [[[block] findBTerm scan_in\[$port\]] getNet]
      set length 0
      set last ""
      while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
          fault chain "chain $port branches or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ($links)"
          break
        }
        set link [lindex $links 0]
        if {[string match scan_out* $link]} {
          if {$link ne "scan_out\[$port\]"} {
            fault chain "chain $port ends at $link"
          }
          break
        }
        if {[dict exists $on_chain [$link getName]]} {
          fault chain "chain $port meets [$link getName] twice"
          break
        }
        dict set on_chain [$link getName] $port
        if {![dict exists $clocked [$link getName]]} {
          fault chain "chain $port on $clock takes [$link getName] of another clock"
        }
        incr length
        set last $link
        set net [[$link findITerm QN] getNet]
      }
      if {$last ne "" && [llength $sync_stages] > 0 && [string first [lindex $sync_stages 0] [$last getName]] >= 0} {
        fault chain "chain $port ends on the synchroniser stage [$last getName]"
      }
      lappend lengths $length
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "floorplan: chains $first to [expr {$first + $count - 1}] on $clock, $shortest to $longest flops"
    if {$longest - $shortest > 2 + $longest / 20} {
      fault chain "chains on $clock range from $shortest to $longest flops"
    }
  }
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      fault chain "[$inst getName] is on no chain"
    }
  }
}

if {$faults > 0} {
  dict for {kind count} $kinds {
    puts "floorplan: $count faults of $kind"
  }
  puts "floorplan: FAIL ($faults faults)"
  error "floorplan: $faults faults"
}
puts "floorplan: PASS"
