source flow/procs.tcl
load_settings
read_libraries
read_db [stage_path 6_1_final.odb]
if {[info exists ::env(SPARE_CASE)]} {
  puts "spares: listing with $::env(SPARE_CASE) applied"
  source $::env(SPARE_CASE)
}

proc centre {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# spare cells, by cluster
set spares {}
set clusters [dict create]
set kinds [dict create]
set loose 0
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  lappend spares $inst
  dict lappend clusters $cluster [centre $inst]
  dict incr kinds $kind
  if {![$inst isFixed]} {
    puts "spares: [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr loose
  }
}
if {[llength $spares] == 0} {
  error "spares: no spare cells in [stage_path 6_1_final.odb]"
}

# use of each spare cell
# A flip-flop's output stays on its scan chain whether it is used or not,
# so a flip-flop counts as used once its D pin leaves its tie. A tie drives
# the free spares' inputs, so it counts as used once it drives anything else.
proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# the instances and ports that an output pin drives, by name
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [$other getInst] ne [$iterm getInst]} {
      lappend found [[$other getInst] getName]
    }
  }
  return $found
}

proc driven_by_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
      return 1
    }
  }
  return 0
}

set used [dict create]
foreach inst $spares {
  if {[is_tie $inst]} {
    continue
  }
  set state no
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    if {![driven_by_tie $data]} {
      set state yes
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [loads $iterm]] > 0} {
        set state yes
      }
    }
  }
  dict set used [$inst getName] $state
}
foreach inst $spares {
  if {![is_tie $inst]} {
    continue
  }
  set state no
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [loads $iterm] {
      if {![dict exists $used $load] || [dict get $used $load] eq "yes"} {
        set state yes
      }
    }
  }
  dict set used [$inst getName] $state
}

set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : [stage_path spare_cells.csv]}]
set file [open $list_file w]
puts $file "instance,cell,x_um,y_um,orientation,used"
foreach inst [lsort -dictionary -index 0 [lmap inst $spares {list [$inst getName] $inst}]] {
  lassign $inst name inst
  lassign [instance_box $inst] x y
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] $x $y [$inst getOrient] [dict get $used $name]]
}
close $file

# the farthest standard cell from the centre of any cluster
set centres [dict values [dict map {cluster points} $clusters {
  set x [mean_of [lmap point $points {lindex $point 0}]]
  set y [mean_of [lmap point $points {lindex $point 1}]]
  list $x $y
}]]
set farthest 0.0
set where ""
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e30
  foreach point $centres {
    lassign $point u v
    set nearest [expr {min($nearest, hypot($u - $x, $v - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set where [$inst getName]
  }
}

set counts [join [lmap kind [lsort [dict keys $kinds]] {string cat $kind " " [dict get $kinds $kind]}] ", "]
puts [format "spares %s: %d cells in %d clusters (%s), farthest standard cell %.1f um from a cluster (%s)" \
  $level [llength $spares] [dict size $clusters] $counts $farthest $where]

set kind_used [dict create]
foreach inst $spares {
  regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  dict incr kind_used $kind [expr {[dict get $used [$inst getName]] eq "yes"}]
}
set used_count [llength [lsearch -all [dict values $used] yes]]
set shares [join [lmap kind [lsort [dict keys $kinds]] {
  set count [dict get $kind_used $kind]
  format "%s %d used %d free" $kind $count [expr {[dict get $kinds $kind] - $count}]
}] ", "]
puts [format "spares %s: %d used, %d free (%s)" $level $used_count [expr {[llength $spares] - $used_count}] $shares]
if {$loose > 0} {
  file delete $list_file
  error "spares: $loose spare cells are not fixed"
}
