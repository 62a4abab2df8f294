set check_name arrivals
source scripts/flat_timing_procs.tcl
set level $::env(LEVEL)
file mkdir $sta_dir

load_settings
read_libraries
read_db build/flow/$level/final.odb
set ::top_spef build/flow/$level/final.spef
set ::slice_instances {}
read_parasitics arrivals_${level}_$corner
check_annotation
set clock_tree_built 1
if {[catch {read_constraints} message]} {
  fault $message
}

# every clock pin of every clock, flip-flops, register files, blocks and
# gates, with its mean rise arrival
set file [open $sta_dir/arrivals_${level}_$corner.txt w]
set count 0
foreach clock [all_clocks] {
  dict for {kind pins} [clock_sinks $clock] {
    foreach pin $pins {
      puts $file [format "%s %s %s %.2f" [get_name $clock] $kind [get_full_name $pin] [clock_arrival $pin]]
      incr count
    }
  }
}
close $file
if {$count == 0} {
  fault "no clock pins"
}
puts [format "arrivals %s %s: %d clock pins%s" $level $corner $count \
  [expr {[llength $faults] > 0 ? ", FAIL: [join $faults {; }]" : ""}]]
exit [expr {[llength $faults] > 0}]
