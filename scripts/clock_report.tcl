set check_name clock
source scripts/flat_timing_procs.tcl
set level $::env(LEVEL)
set label $level
if {$level eq "flat" && $flat_top ne "dqe_top"} {
  set label "flat $flat_top"
}
set tag [string map {" " _} $label]
file mkdir $sta_dir
set started [clock seconds]

# limits: the trees' skew limit of the floorplan document, and the skew
# between the top's tree and a slice's that the slice's port budgets allow
set register_skew_limit 30.0
set boundary_skew_limit 150.0

# Each level is read from its routed database with its own parasitics and
# the slice as a block; the boundary between them needs the flat design.
if {$level eq "flat"} {
  flat_settings
  load_flat_design
  check_flat_link
  read_parasitics clock_${tag}_$corner
} else {
  load_settings
  read_libraries
  read_db build/flow/$level/final.odb
  set ::top_spef build/flow/$level/final.spef
  set ::slice_instances {}
  read_parasitics clock_${level}_$corner
}
check_annotation
if {$level eq "flat"} {
  read_mode_constraints func
} else {
  set clock_tree_built 1
  if {[info exists ::env(STA_OVERLAY)]} {
    lappend sdc_files $::env(STA_OVERLAY)
  }
  if {[catch {read_constraints} message]} {
    fault $message
  }
}
set name clock_${tag}_$corner
set report [open $sta_dir/$name.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# No constraint file limits the slew on clock paths at present; one that
# does would need a check of every clock pin, which this script lacks.
foreach file $sdc_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    fault "$file limits clock-path slew, which is not checked here"
  }
}
say "$label $corner: no clock-path slew limit in [join $sdc_files {, }]"

# insertion delay and skew of each clock at its registers, register files
# and blocks apart
proc report_level_clocks {} {
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set sinks [clock_sinks $clock_name]
    foreach kind {flops macros gates} what {flip-flops {register files and blocks} {clock gates}} {
      lassign [latency_range [dict get $sinks $kind]] count low high mean
      if {$count == 0} {
        continue
      }
      set skew [expr {$high - $low}]
      say [format "%s %s %s %s: %d clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $::level $::corner $clock_name $what $count $low $high $mean $skew]
      if {$kind eq "flops"} {
        lappend ::skews $skew
        if {$skew > $::register_skew_limit} {
          fault [format "%s skew %.1f ps among flip-flops, over the limit of %.1f ps" \
            $clock_name $skew $::register_skew_limit]
        }
      }
    }
  }
}

# a path starts at a register's output, whose clock pin has the latency
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  error "clock: no clock pin on the register of [get_full_name $pin]"
}

# The slices' flip-flops against the top's, and the skew of every register
# pair whose worst path crosses a slice's boundary, capture less launch.
proc report_boundary_clocks {} {
  set flops [dict get [clock_sinks $::block_clock] flops]
  set top_flops [lmap pin $flops {expr {[string match u_slice*/* [get_full_name $pin]] ? [continue] : $pin}}]
  lassign [latency_range $top_flops] count low high top_mean
  say [format "%s %s %s top flip-flops: %d clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $::label $::corner $::block_clock $count $low $high $top_mean]
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  foreach instance $::slice_instances {
    set own [lmap pin $flops {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
    lassign [latency_range $own] count low high mean
    say [format "%s %s %s %s flip-flops: %d clock pins, insertion delay %.1f to %.1f ps, mean %+.1f ps from the top's" \
      $::label $::corner $::block_clock $instance $count $low $high [expr {$mean - $top_mean}]]
    foreach side {into {out of}} direction {input output} {
      set pins [get_pins -filter "direction == $direction" $instance/*]
      set paths [find_timing_paths -path_delay max -from $launch -through $pins -to $capture \
        -group_path_count 100000 -endpoint_path_count 1]
      set skews {}
      set worst ""
      foreach path $paths {
        set skew [expr {[clock_arrival [get_property $path endpoint_clock_pin]] - \
          [clock_arrival [register_clock_pin [get_property $path startpoint]]]}]
        lappend skews $skew
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      if {[llength $skews] == 0} {
        fault "no register pairs $side $instance"
        continue
      }
      lappend ::skews {*}$skews
      lassign $worst skew from to
      say [format "%s %s %s %s %s: %d register pairs, skew %+.1f to %+.1f ps, largest %+.1f ps from %s to %s" \
        $::label $::corner $::block_clock $side $instance [llength $skews] [tcl::mathfunc::min {*}$skews] \
        [tcl::mathfunc::max {*}$skews] $skew $from $to]
      if {abs($skew) > $::boundary_skew_limit} {
        fault [format "skew %+.1f ps %s %s from %s to %s, over the limit of %.1f ps" $skew $side $instance \
          $from $to $::boundary_skew_limit]
      }
    }
  }
}

set skews {}
if {$level eq "flat"} {
  report_boundary_clocks
} else {
  report_level_clocks
}
close $report

set largest [expr {[llength $skews] ? [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]] : 0.0}]
set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL, [llength $faults] faults"}]
puts [format "clock %s %s: largest skew %.1f ps against %.1f ps; %d s: %s" $label $corner $largest \
  [expr {$level eq "flat" ? $boundary_skew_limit : $register_skew_limit}] [expr {[clock seconds] - $started}] $verdict]
if {[llength $faults] > 0} {
  exit 1
}
