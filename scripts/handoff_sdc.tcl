source flow/platform.tcl

set level $::env(LEVEL)
set design $level
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
set step $::env(STEP)
set folder $::env(HANDOFF_DIR)/$level
set corners {SS TT FF}

proc fault {message} {
  puts "handoff sdc: $::level: FAIL, $message"
  exit 1
}

# the kit's cells first, then the level's own views; a hand-off file that
# needs a warning must show after the marker line
proc read_level {corners} {
  foreach corner $corners {
    foreach file [concat [cell_liberty $corner] $::lib_dir/fakeregfile_128x64.lib] {
      read_liberty -corner $corner $file
    }
    if {$::design eq "dqe_slice"} {
      read_liberty -corner $corner $::lib_dir/fakeregfile_64x64.lib
    }
  }
  puts "handoff sdc: hand-off files"
  if {$::design eq "dqe_top"} {
    foreach corner $corners {
      read_liberty -corner $corner $::env(HANDOFF_DIR)/dqe_slice/dqe_slice_$corner.lib
    }
  }
  read_verilog $::folder/$::level.v
  link_design $::design
  foreach corner $corners {
    read_spef -corner $corner $::folder/$::level.spef
  }
}

# write: the project's constraints of the mode, each port delay's reference
# pin taken as sign-off's helper picks it on this layout with the three
# corners loaded, and written out by name so that the file sources nothing
if {$step eq "write"} {
  define_corners {*}$corners
  read_level $corners
  set mode $::env(MODE)
  set source constraints/$design.$mode.sdc
  set output $folder/$level.$mode.sdc
  set ::clock_tree_built 1
  read_sdc $source
  set input [open $source]
  set text [read $input]
  close $input
  set lines [list "# written by scripts/handoff_sdc.tcl from $source on the final layout"]
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^source } $line]} {
      continue
    }
    if {[regexp {^(.*)\[at_mean_arrival (\w+)\](.*)$} $line -> before clock after]} {
      set words [at_mean_arrival $clock]
      set pin [lindex $words end]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        fault "$clock has no reference pin on this layout"
      }
      set name [string map {\[ \\\[ \] \\\]} [get_full_name $pin]]
      set line "$before\[list -clock $clock -reference_pin \[get_pins {$name}\]\]$after"
      puts "handoff sdc: $level $mode: $clock reference pin $name"
    }
    lappend lines $line
  }
  lappend lines "" "# routed layout: clocks propagate through the trees" "set_propagated_clock \[all_clocks\]"
  set resolved [join $lines \n]
  if {[regexp {at_mean_arrival|\msource\M|/opt/} $resolved]} {
    fault "$output would still depend on the sign-off helper"
  }
  set file [open $output w]
  puts $file $resolved
  close $file
  puts "handoff sdc: $level $mode: wrote $output"
  exit 0
}

# read: one hand-off SDC at one corner on the views alone
set corner $::env(CORNER)
define_corners $corner
read_level $corner
set sdc $::env(SDC)
if {[catch {read_sdc $sdc} message]} {
  fault "$sdc: $message"
}
report_checks -path_delay min_max -group_path_count 1 -format end
puts "handoff sdc: $level: read $sdc"
exit 0
