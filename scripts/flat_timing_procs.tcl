source flow/procs.tcl

set sta_dir build/sta
if {[info exists ::env(STA_DIR)]} {
  set sta_dir $::env(STA_DIR)
}
set faults {}

proc fault {message} {
  puts "$::check_name: $message"
  lappend ::faults $message
}

# The slice's and the top's settings give the register files' views. The
# slice's own abstract and timing views are left out, since its routed
# netlist and parasitics take their place. FLAT_TOP names the routed top
# (dqe_top, or an ECO level of it), whose runs carry its name.
set flat_top dqe_top
if {[info exists ::env(FLAT_TOP)]} {
  set flat_top $::env(FLAT_TOP)
}
set flat_label [expr {$flat_top eq "dqe_top" ? "" : "$flat_top "}]
set flat_tag [expr {$flat_top eq "dqe_top" ? "" : "${flat_top}_"}]

proc flat_settings {} {
  uplevel #0 {source flow/platform.tcl}
  set lefs {}
  set libraries {}
  foreach level {dqe_slice dqe_top} {
    uplevel #0 [list source flow/$level/settings.tcl]
    lappend lefs {*}$::macro_lefs
    lappend libraries {*}$::macro_liberty
  }
  set ::flat_lefs [lsort -unique [lsearch -all -inline -not -glob $lefs $::slice_views/*]]
  set ::flat_liberty [lsort -unique [lsearch -all -inline -not -glob $libraries $::slice_views/*]]
  set ::slice_netlist build/flow/$::block_master/final.v
  set ::slice_spef build/flow/$::block_master/final.spef
  set ::top_netlist build/flow/$::flat_top/final.v
  set ::top_spef build/flow/$::flat_top/final.spef
  if {[info exists ::env(FLAT_SLICE_SPEF)]} {
    set ::slice_spef $::env(FLAT_SLICE_SPEF)
  }
  foreach file [list $::slice_netlist $::slice_spef $::top_netlist $::top_spef] {
    if {![file exists $file]} {
      error "$::check_name: $file is missing"
    }
  }
}

# both routed netlists, the slice linked into each of its instances; the
# linker gives every instance after the first a module of its own, named
# after the instance
proc load_flat_design {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::flat_lefs] {
    read_lef $file
  }
  foreach file [concat [cell_liberty $::corner] $::flat_liberty] {
    read_liberty $file
  }
  read_verilog $::slice_netlist
  read_verilog $::top_netlist
  link_design -hier dqe_top
  set ::slice_instances {}
  foreach cell [get_cells -filter "is_hierarchical == true" *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in [list $::block_master ${::block_master}_$name]} {
      lappend ::slice_instances $name
    }
  }
  set ::slice_instances [lsort $::slice_instances]
}

proc is_block {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Every leaf cell must have a timing view, but for the taps and fill that
# have none. Each slice instance must hold the slice's whole netlist.
proc check_flat_link {} {
  set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
  set per_slice [dict create]
  foreach instance $::slice_instances {
    dict set per_slice $instance 0
  }
  set masters [dict create]
  foreach cell $leaves {
    dict incr masters [get_property $cell ref_name]
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0} {
      dict incr per_slice [string range $name 0 $slash-1]
    }
  }
  set untimed 0
  dict for {master count} $masters {
    if {[llength [get_lib_cells -quiet */$master]] > 0} {
      continue
    }
    set physical [[ord::get_db] findMaster $master]
    if {$physical ne "NULL" && [$physical getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    fault "$count instances of $master have no timing view"
    incr untimed $count
  }
  if {[llength $::slice_instances] != $::slice_count} {
    fault "[llength $::slice_instances] instances of $::block_master, expected $::slice_count"
  }
  set sizes [lsort -unique [dict values $per_slice]]
  if {[llength $sizes] != 1 || [lindex $sizes 0] == 0} {
    fault "slice instances hold unequal or no cells: $per_slice"
  }
  set ::leaf_count [llength $leaves]
  set ::slice_leaf_count [lindex $sizes 0]
  return $untimed
}

proc count_spef_nets {file} {
  set channel [open $file]
  set count [regexp -all -line {^\*D_NET } [read $channel]]
  close $channel
  return $count
}

# Each SPEF is read with the session's messages copied to a file, since
# the reader only warns about a net or pin that it cannot find; any
# warning or error while reading fails the run.
proc read_parasitics {name} {
  set capture $::sta_dir/$name.spef.log
  log_begin $capture
  set failed [catch {
    read_spef $::top_spef
    foreach instance $::slice_instances {
      read_spef -path $instance $::slice_spef
    }
  } message]
  log_end
  if {$failed} {
    fault "reading parasitics: $message"
  }
  set channel [open $capture]
  set lines [split [read $channel] \n]
  close $channel
  set warnings [lsearch -all -inline -regexp $lines {WARNING|ERROR}]
  foreach line [lrange $warnings 0 9] {
    fault "SPEF: $line"
  }
  if {[llength $warnings] > 0} {
    fault "SPEF: [llength $warnings] warnings while reading"
  }
  set ::top_spef_nets [count_spef_nets $::top_spef]
  if {[llength $::slice_instances] > 0} {
    set ::slice_spef_nets [count_spef_nets $::slice_spef]
  }
}

# Drivers without parasitics are allowed only where they drive nothing, as
# the register files' unused read bits do. A driver with part of its net
# missing always fails.
proc check_annotation {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set unloaded 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      fault "parasitic annotation: unparsed line '$line'"
      continue
    }
    if {$section eq "partially unannotated"} {
      fault "parasitics cover only part of the net of $name"
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] > 0} {
      fault "no parasitics on the net of $name, which drives [llength $loads] pins"
    } else {
      incr unloaded
    }
  }
  foreach section {unannotated {partially unannotated}} {
    if {![dict exists $counts $section]} {
      fault "parasitic annotation: no count of $section drivers"
    }
  }
  return $unloaded
}

# every timing check must be constrained, as in the flow's own stages
proc check_setup_quiet {} {
  with_output_to_variable report {check_setup -verbose}
  set lines [lsearch -all -inline -regexp [split $report \n] {\S}]
  foreach line [lrange $lines 0 19] {
    fault "constraints: $line"
  }
  if {[llength $lines] > 0} {
    fault "constraints: check_setup reports [llength $lines] lines"
  }
}

# the constraints of a mode, and any overlay after them
proc read_mode_constraints {mode} {
  set ::sdc_files [list constraints/dqe_top.$mode.sdc]
  if {[info exists ::env(STA_OVERLAY)]} {
    lappend ::sdc_files $::env(STA_OVERLAY)
  }
  set ::clock_tree_built 1
  if {[catch {read_constraints} message]} {
    fault $message
  }
}

# the midway latency at a register's clock pin, between early and late, as
# the port budgets count it
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Clock pins of a clock, split into flip-flops, register files or blocks,
# and clock gates. A register file's write clock has no register arc in its
# view, so every clock pin of a block is taken.
proc clock_sinks {clock} {
  set sinks [dict create flops {} macros {} gates {}]
  set blocks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    set library_cell [get_property $cell liberty_cell]
    if {[is_block $cell]} {
      if {[get_full_name $cell] ni $blocks} {
        lappend blocks [get_full_name $cell]
        foreach block_pin [get_pins -of_objects $cell] {
          if {[get_property $block_pin is_clock] && $clock in [lmap found [get_property $block_pin clocks] {get_name $found}]} {
            dict lappend sinks macros $block_pin
          }
        }
      }
    } elseif {$library_cell ne "" && [get_property $library_cell is_clock_gate]} {
      dict lappend sinks gates $pin
    } else {
      dict lappend sinks flops $pin
    }
  }
  return $sinks
}

proc latency_range {pins} {
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  if {[llength $arrivals] == 0} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
