source flow/procs.tcl
load_settings
open_stage 3_1_global_place
apply_layers_and_cells

proc bterm_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# A scan port meets a buffer of its own beside its pin, as every other port
# does; the port buffers of global placement came before the chains. The
# buffer of a scan input is a delay cell, since the first flop of a chain
# may stand beside the pin and the port's hold starts from the clock's mean.
proc port_buffer {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set master [expr {[$bterm getIoType] eq "INPUT" ? $::scan_in_buffer : $::port_buffer}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    $buffer swapMaster [[[block] getDataBase] findMaster $master]
    return [$buffer findITerm Y]
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create [block] [[[block] getDataBase] findMaster $master] port_buffer_$label]
  # the net's name differs from the buffer's, since a SPEF reader takes
  # NAME:NODE for a pin of the instance NAME when both exist
  set inner [odb::dbNet_create [block] ${label}_buffered]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  return [$buffer findITerm Y]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock gate, or else the clock net, that drives a flop's clock pin
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# each chain takes a stripe of the die, up its west half and down its east half,
# so that both of its ends lie near the scan pins on the south edge. Where the
# level asks for it, the flops of one clock gate then follow each other, in
# the order in which the gate's first flop comes on that path: neighbours on
# different gates see the derate on both unshared clock branches, and their
# shift paths need hold buffers (run record Repeaters and hold buffers of the
# top).
proc order_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set groups [dict create]
    foreach entry [concat $up $down] {
      set inst [lindex $entry 0]
      dict lappend groups [expr {$::scan_by_clock_gate ? [clock_source $inst] : ""}] $inst
    }
    lappend chains [concat {*}[dict values $groups]]
  }
  return $chains
}

# a synchroniser's second stage follows its first, so no chain ends on a first
# stage and the first stage drives nothing else
proc second_stage {inst} {
  lassign $::sync_stages first second
  set name [$inst getName]
  set mark [string first $first $name]
  if {$first eq "" || $mark < 0} {
    return NULL
  }
  regexp {^(\[\d+\])?} [string range $name [expr {$mark + [string length $first]}] end] bit
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [string range $name 0 [expr {$mark - 1}]]$second$bit]
  foreach other [[block] getInsts] {
    if {[string match $pattern* [$other getName]]} {
      return $other
    }
  }
  error "scan: no second stage for $name"
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[block] findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# chains
set chain_file [open [stage_path scan_chains.txt] w]
set stitched 0
foreach {clock first count} $scan_chains {
  set flops [scan_flops $clock]
  set seconds [lmap inst $flops {second_stage $inst}]
  set chains [order_chains [lmap inst $flops {expr {$inst in $seconds ? [continue] : $inst}}] $count]
  foreach chain $chains index [lsearch -all $chains *] {
    set port [expr {$first + $index}]
    set previous [[port_buffer scan_in\[$port\]] getNet]
    set length 0
    set names {}
    foreach inst $chain {
      set second [second_stage $inst]
      foreach link [expr {$second eq "NULL" ? [list $inst] : [list $inst $second]}] {
        [$link findITerm SI] connect $previous
        set previous [[$link findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [block] scan_chain_${port}_[incr stitched]]
          [$link findITerm QN] connect $previous
        }
        lappend names [$link getName]
      }
    }
    set output [[block] findBTerm scan_out\[$port\]]
    $output disconnect
    $output connect $previous
    port_buffer scan_out\[$port\]
    puts $chain_file "chain $port $clock [llength $names]: $names"
    puts [format "scan: chain %d on %s, %d flops" $port $clock [llength $names]]
  }
}
close $chain_file

# the ties that drove the scan outputs in the netlist are left without load
foreach inst [[block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# every scan flop is on a chain
set loose 0
foreach inst [[block] getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  error "scan: $loose flops on no chain"
}

# scan_en tree
estimate_parasitics -placement
with_scan_enable_free {
  repair_design
}
global_connect

# scan_en tree: buffers, their largest fanout and the pins reached
set nets [list [bterm_net scan_en]]
set buffers 0
set widest 0
set reached 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      incr reached
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "scan: scan_en reaches $reached pins through $buffers buffers, at most $widest loads a net"

check_constraints
report_placed_timing 3_2_scan_chains
save_stage 3_2_scan_chains
