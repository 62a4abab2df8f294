#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scripts/check_vt.tcl LEVEL NETLIST.v LIMIT_PCT \[MACRO ...\]"
  exit 2
}
set macros [lassign $argv level netlist limit]

proc fail {message} {
  puts stderr "check_vt: $message"
  puts "check_vt: $::level: FAIL"
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
  fail "limit $limit is not a percentage"
}
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all -line {//.*$} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text

set modules {}
foreach {match name} [regexp -all -inline {\mmodule\s+\\?([^\s(;#]+)} $text] {
  lappend modules $name
}
if {[llength $modules] == 0} {
  fail "$netlist holds no module"
}

# instances by cell type
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}
set types [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement match cell parameters instance]} {
    continue
  }
  if {$cell in $keywords} continue
  dict incr types $cell
}

# Taps, tie, decap and fill cells carry no logic, so the share is
# given both with and without them, and the larger one is judged.
set physical_patterns {TAPCELL_* TIEHI* TIELO* DECAP* FILLER*}
set counts [dict create RVT 0 LVT 0 SLVT 0]
set physical [dict create RVT 0 LVT 0 SLVT 0]
set unknown {}
dict for {cell number} $types {
  if {$cell in $macros || $cell in $modules} {
    continue
  }
  if {![regexp {^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$} $cell match suffix]} {
    lappend unknown $cell
    continue
  }
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  dict incr counts $vt $number
  foreach pattern $physical_patterns {
    if {[string match $pattern $cell]} {
      dict incr physical $vt $number
      break
    }
  }
}
if {[llength $unknown] > 0} {
  foreach cell [lsort $unknown] {
    puts stderr "check_vt: unrecognised cell $cell ([dict get $types $cell] instances)"
  }
  fail "[llength $unknown] cell types of $netlist are neither ASAP7 cells nor macros"
}

set all [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set physical_all [expr {[dict get $physical RVT] + [dict get $physical LVT] + [dict get $physical SLVT]}]
set logic [expr {$all - $physical_all}]
if {$logic == 0} {
  fail "$netlist holds no logic cell"
}
set slvt_all [dict get $counts SLVT]
set slvt_logic [expr {$slvt_all - [dict get $physical SLVT]}]
set share_all [expr {100.0 * $slvt_all / $all}]
set share_logic [expr {100.0 * $slvt_logic / $logic}]

set verdict PASS
if {$share_all > $limit || $share_logic > $limit} {
  set verdict FAIL
}
puts [format "check_vt: %s: RVT %d, LVT %d, SLVT %d of %d standard cells (%d physical-only), SLVT %.2f%% of all and %.2f%% of logic cells, limit %s%%: %s" \
  $level [dict get $counts RVT] [dict get $counts LVT] $slvt_all $all $physical_all $share_all $share_logic $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
