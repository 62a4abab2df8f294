set check_name flat
source scripts/flat_timing_procs.tcl
set mode $::env(MODE)
flat_settings
set name flat_${flat_tag}${corner}_$mode
file mkdir $sta_dir
set started [clock seconds]

load_flat_design
check_flat_link
read_parasitics $name
set unloaded [check_annotation]
read_mode_constraints $mode
check_setup_quiet

# setup and hold of each clock and of the bounded paths between clocks
set report_file $sta_dir/$name.rpt
set report [open $report_file w]
set groups [lmap clock [get_clocks *] {get_name $clock}]
lappend groups {path delay}
set worst {max {} min {}}
foreach group $groups {
  foreach check {max min} what {setup hold} {
    set paths [find_timing_paths -path_delay $check -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set first [find_timing_paths -path_delay $check -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
    if {[llength $first] == 0} {
      continue
    }
    set slack [get_property [lindex $first 0] slack]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set line [format "%s %s %s %s: WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" \
      $corner $mode $group $what $slack $total [llength $paths]]
    puts $line
    puts $report $line
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
    if {[llength $paths] > 0} {
      fault "$group $what WNS [format %+.1f $slack] ps, TNS [format %.1f $total] ps, [llength $paths] failing endpoints"
    }
  }
}

# every group together, so that no failing path is missed
foreach check {max min} what {setup hold} {
  set failing [llength [find_timing_paths -path_delay $check -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  dict set failures $check $failing
  if {$failing > 0 && [dict get $worst $check] ne "" && [dict get $worst $check] >= 0} {
    fault "$failing $what endpoints fail outside the clock groups"
  }
  if {[dict get $worst $check] eq ""} {
    fault "no $what paths"
  }
}

# worst paths into and out of the slices
set inputs [get_pins -filter "direction == input" [lmap instance $slice_instances {string cat $instance /*}]]
set outputs [get_pins -filter "direction == output" [lmap instance $slice_instances {string cat $instance /*}]]
set boundary_count 5
foreach side {into {out of}} pins [list $inputs $outputs] {
  foreach check {max min} what {setup hold} {
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count $boundary_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fault "no $what paths $side the slices"
      continue
    }
    foreach path [lrange $paths 0 $boundary_count-1] {
      set line [format "%s %s boundary %s, %s: %+.1f ps from %s to %s" $corner $mode $side $what \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $report $line
    }
  }
}
close $report
foreach side {into {out of}} pins [list $inputs $outputs] {
  foreach check {max min} {
    report_checks -path_delay $check -through $pins -format full_clock_expanded -digits 1 >> $report_file
  }
}
foreach group $groups {
  report_checks -path_delay max -path_group [list $group] -format full_clock_expanded -digits 1 >> $report_file
  report_checks -path_delay min -path_group [list $group] -format full_clock_expanded -digits 1 >> $report_file
}

set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL, [llength $faults] faults"}]
set shown [lmap check {max min} {
  expr {[dict get $worst $check] eq "" ? "none" : [format "%+.1f ps" [dict get $worst $check]]}
}]
puts [format "flat %s%s %s: setup %s, hold %s, %d failing endpoints; %d cells with %d slices;\
  %d SPEF nets; %d s: %s" $flat_label $corner $mode {*}$shown \
  [expr {[dict get $failures max] + [dict get $failures min]}] $leaf_count [llength $slice_instances] \
  [expr {$top_spef_nets + [llength $slice_instances] * $slice_spef_nets}] [expr {[clock seconds] - $started}] $verdict]
if {[llength $faults] > 0} {
  exit 1
}
