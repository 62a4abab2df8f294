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

# limits: the trees' skew limit of the floorplan document, the skew between
# the top's tree and a slice's that the slice's port budgets allow, and the
# clock slew limit of sign-off, held here at every corner
set register_skew_limit 30.0
set boundary_skew_limit 150.0
set slew_limit 60.0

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

# A broken case edits the netlist after the parasitics are read, so that
# its edits are not reported again as SPEF faults.
if {[info exists ::env(CLOCK_CASE)]} {
  puts "clock: reporting with $::env(CLOCK_CASE) applied"
  source $::env(CLOCK_CASE)
}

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

proc driver_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc liberty_flag {cell flag} {
  set library_cell [get_property $cell liberty_cell]
  return [expr {$library_cell ne "" && [get_property $library_cell $flag]}]
}

# The pins whose slew is judged, with their kind: every clock pin of a
# register file or block, and each clock gate that drives one through
# buffers and pads (or directly), with those cells. A register file with no
# gate behind its pin is a fault. Gates are found from the pins, so a
# gate that the netlist names otherwise is still taken.
proc slew_pins {} {
  set pins [dict create]
  foreach cell [get_cells *] {
    if {![is_block $cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
      set port [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]]
      if {$port eq "" || ![get_property $port is_clock]} {
        continue
      }
      set name [get_full_name $pin]
      dict set pins $name macro
      if {[llength [get_property $pin clocks]] == 0} {
        fault "no clock reaches $name"
      }

      # the buffers and pads between the pin and its clock gate
      set gate_output [driver_pin $pin]
      set buffers {}
      while {$gate_output ne "" && [liberty_flag [get_property $gate_output instance] is_buffer] && [llength $buffers] < 8} {
        set buffer [get_property $gate_output instance]
        lappend buffers $buffer
        set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
        set gate_output [driver_pin $buffer_input]
      }
      if {$gate_output eq "" || ![liberty_flag [get_property $gate_output instance] is_clock_gate]} {
        if {[string match fakeregfile_* $master]} {
          fault "no clock gate drives $name"
        }
        continue
      }
      set gate [get_property $gate_output instance]
      foreach gate_pin [get_pins -of_objects $gate] {
        set port [get_lib_pins -quiet [get_property $gate ref_name]/[get_property $gate_pin lib_pin_name]]
        if {[get_property $gate_pin direction] eq "output" || [get_property $port is_clock]} {
          dict set pins [get_full_name $gate_pin] gate
        }
      }
      foreach buffer $buffers {
        foreach buffer_pin [get_pins -of_objects $buffer] {
          dict set pins [get_full_name $buffer_pin] buffer
        }
      }
    }
  }
  return $pins
}

proc write_slews {pins file} {
  set channel [open $file w]
  dict for {name kind} $pins {
    set pin [get_pins $name]
    puts $channel [format "%-6s %s %.2f %s" $kind $name [get_property $pin slew_max] \
      [get_property [get_property $pin instance] ref_name]]
  }
  close $channel
}

# Every pin found must have a line in the report within the limit, and the
# report may hold no other pin. CLOCK_SLEW_REPORT judges another report
# against this layout, for the broken cases.
proc judge_slews {pins file} {
  set what [dict create macro "clock pin of a register file or block" gate "clock gate pin" \
    buffer "buffer pin between a clock gate and a register file"]
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set seen [dict create]
  set worst {0.0 none}
  foreach line $lines {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      fault "unparsed line '$line' in $file"
      continue
    }
    lassign $line kind name slew
    if {![dict exists $pins $name] || [dict get $pins $name] ne $kind} {
      fault "$name in $file is no $kind pin of this layout"
      continue
    }
    dict set seen $name $slew
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$slew > $::slew_limit} {
      fault [format "slew %.1f ps at %s (%s), over the limit of %.1f ps" $slew $name \
        [dict get $what $kind] $::slew_limit]
    }
  }
  dict for {name kind} $pins {
    if {![dict exists $seen $name]} {
      fault "no slew of $name ([dict get $what $kind]) in $file"
    }
  }
  set counts [lmap kind {macro gate buffer} {llength [lsearch -all [dict values $pins] $kind]}]
  say [format "%s %s clock slew: %d register file and block clock pins, %d clock gate pins, %d buffer pins,\
worst %.1f ps at %s, limit %.1f ps, from %s" $::label $::corner {*}$counts {*}$worst $::slew_limit $file]
  return [lindex $worst 0]
}

set skews {}
if {$level eq "flat"} {
  report_boundary_clocks
} else {
  report_level_clocks
  set pins [slew_pins]
  set slew_file $sta_dir/$name.slew.rpt
  if {[info exists ::env(CLOCK_SLEW_REPORT)]} {
    set slew_file $::env(CLOCK_SLEW_REPORT)
  } else {
    write_slews $pins $slew_file
  }
  set worst_slew [judge_slews $pins $slew_file]
}
close $report

set largest [expr {[llength $skews] ? [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]] : 0.0}]
set verdict [expr {[llength $faults] == 0 ? "pass" : "FAIL, [llength $faults] faults"}]
set slew_summary [expr {$level eq "flat" ? "" : [format ", largest slew %.1f ps against %.1f ps" $worst_slew $slew_limit]}]
puts [format "clock %s %s: largest skew %.1f ps against %.1f ps%s; %d s: %s" $label $corner $largest \
  [expr {$level eq "flat" ? $boundary_skew_limit : $register_skew_limit}] $slew_summary \
  [expr {[clock seconds] - $started}] $verdict]
if {[llength $faults] > 0} {
  exit 1
}
