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
source $eco_patch

proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
  }
  return $pins
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc existing_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start layout"
  }
  return $net
}

# start timing on the start's own parasitics
read_spef $eco_start_spef
report_stage_timing 6_0_start
set before [net_pins]

# the patch's nets must be those that its table names
foreach {name driver} $eco_nets {
  set net [existing_net $name]
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [$iterm getName /]
    }
  }
  if {$found ne $driver} {
    error "eco: $name is driven by '$found', the patch expects $driver"
  }
}

# free spares by kind, with their places
set free {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tielo_* [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# each patch cell takes the nearest free spare of its kind to the mean of
# the cells it connects, the register first, then the gates in table order
proc anchor_of {connections placed} {
  set xs {}
  set ys {}
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "out"} {
      set label [lindex $reference 1]
      if {[dict exists $placed $label]} {
        lassign [center_of [dict get $placed $label]] x y
        lappend xs $x
        lappend ys $y
      }
      continue
    }
    foreach iterm [[existing_net $reference] getITerms] {
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [mean_of $xs] [mean_of $ys]]
}

proc take_spare {kind x y} {
  set best ""
  set best_distance inf
  foreach inst [dict get $::free $kind] {
    lassign [center_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

set placed {}
lassign $eco_register label kind connections output_pin
set error_seen [[block] findInst {u_register_port.u_core.u_global_registers.error_seen$_DFFE_PP_}]
if {$error_seen eq "NULL"} {
  error "eco: no error_seen register"
}
dict set placed $label [take_spare $kind {*}[center_of $error_seen]]
foreach {label kind connections} $eco_gates {
  dict set placed $label [take_spare $kind {*}[anchor_of $connections $placed]]
}

# output nets: the register keeps its scan net, each gate drives a new net
set outputs [dict create [lindex $eco_register 0] \
  [[[dict get $placed [lindex $eco_register 0]] findITerm [lindex $eco_register 3]] getNet]]
foreach {label kind connections} $eco_gates {
  set inst [dict get $placed $label]
  set net [odb::dbNet_create [block] eco2_$label]
  [$inst findITerm Y] connect $net
  dict set outputs $label $net
}

proc resolve {reference} {
  if {[lindex $reference 0] eq "out"} {
    return [dict get $::outputs [lindex $reference 1]]
  }
  return [existing_net $reference]
}

# inputs leave their tie cells for the patch's nets
set tie_nets {}
foreach {label kind connections} [concat [lrange $eco_register 0 2] $eco_gates] {
  set inst [dict get $placed $label]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_tielo_* [[driver_instance $old] getName]]} {
      error "eco: [$inst getName]/$pin is not on a tie cell"
    }
    # tie nets and spares are held against repair, not against the patch
    set held [list $old $inst [resolve $reference]]
    set kept [lmap object $held {$object isDoNotTouch}]
    foreach object $held {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect [resolve $reference]
    foreach object $held state $kept {
      $object setDoNotTouch $state
    }
  }
}

foreach {name pin from label} $eco_rewires {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "eco: $name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [dict get $outputs $label]
}

# the registers that a cell's output reaches through logic, scan inputs aside
proc registers_fed {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  while {[llength $front] > 0 && [llength $found] == 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [$load getMTerm] eq "NULL" || [dict exists $seen [$load_inst getName]]} {
            continue
          }
          if {[[$load getMTerm] getName] in {SI SE}} {
            continue
          }
          dict set seen [$load_inst getName] 1
          if {[regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]]} {
            lappend found $load_inst
          } else {
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# the patch, gate by gate, with each spare's distance (along x and y) from
# the register it feeds
set table [open [stage_path eco_patch.csv] w]
puts $table "label,cell,spare,x_um,y_um,inputs,output,feeds,distance_um"
foreach {label kind connections} [concat [lrange $eco_register 0 2] $eco_gates] {
  set inst [dict get $placed $label]
  lassign [center_of $inst] x y
  set inputs [join [lmap {pin reference} $connections {
    set net [resolve $reference]
    format "%s=%s" $pin [$net getName]
  }] " "]
  set output [expr {[dict exists $outputs $label] ? [[dict get $outputs $label] getName] : ""}]
  set fed [lindex [registers_fed $inst] 0]
  if {$fed eq ""} {
    error "eco: $label feeds no register"
  }
  lassign [center_of $fed] fed_x fed_y
  set distance [microns [expr {abs($fed_x - $x) + abs($fed_y - $y)}]]
  puts $table [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%.1f" $label $kind [$inst getName] [microns $x] [microns $y] \
    $inputs $output [$fed getName] $distance]
  puts [format "eco: %-14s %-22s %-18s at %.3f %.3f, %.1f um from %s" $label $kind [$inst getName] \
    [microns $x] [microns $y] $distance [$fed getName]]
}
close $table

# nets whose pins changed lose their wires and are routed again
set changed {}
set after [net_pins]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set file [open [stage_path eco_nets.txt] w]
puts $file [join [lsort $changed] \n]
close $file
puts "eco: [llength $changed] nets to route: [lsort $changed]"

write_db [stage_path 6_0_patched.odb]
write_def [stage_path 6_0_patched.def]
