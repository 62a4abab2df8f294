set level [lindex $argv 0]
set out_dir [lindex $argv 1]
if {$level ni {dqe_slice dqe_top} || $out_dir eq ""} {
  puts stderr "usage: gatesyn tools/synth.tcl dqe_slice|dqe_top OUT_DIR \[cells=DIR\] \[rtl=DIR\] \[package=FILE\] \[threads=N\]"
  exit 2
}
set options [dict create cells build/cells rtl rtl threads 8]
foreach word [lrange $argv 2 end] {
  if {![regexp {^(cells|rtl|package|threads)=(.+)$} $word match key value]} {
    puts stderr "synth: unknown word $word"
    exit 2
  }
  dict set options $key $value
}
if {![dict exists $options package]} {
  dict set options package [dict get $options rtl]/dqe_pkg.sv
}
file mkdir $out_dir
set_thread_count [dict get $options threads]

# libraries: slow corner, RVT and LVT, register files last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavor {RVT LVT} {
  foreach {family release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# approved cells only, of the flavors read
set excluded_path [dict get $options cells]/excluded.txt
if {![file readable $excluded_path]} {
  puts stderr "synth: no excluded list at $excluded_path"
  exit 1
}
set channel [open $excluded_path]
set excluded {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+_[RL])\t} $line match cell]} {
    lappend excluded $cell
  }
}
close $channel
if {[llength $excluded] == 0} {
  puts stderr "synth: $excluded_path holds no cells"
  exit 1
}

# flops without a scan twin stay out, and scan flops come with the chains
set_dont_use [concat $excluded {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDFH* SDFL*}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written, so that the equivalence and rtl checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set package [dict get $options package]
set sources [list $package]
foreach path [lsort [glob [dict get $options rtl]/*.sv]] {
  if {[file tail $path] ne "dqe_pkg.sv"} {
    lappend sources $path
  }
}
read_rtl -top $level {*}$sources
if {$level eq "dqe_top"} {
  read_rtl -blackbox dqe_slice
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# the wrapped clock gates stay, enabled or not
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The slice is built at high effort, which took about 1,000 cells (3%) off
# it against medium (run record Release 1.8 port rule); the top keeps medium
# effort, on which its layout and the metal revision's patch table are built.
if {$level eq "dqe_slice"} {
  synthesize -effort high -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages
}

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v

# counts by kind and flavor
set counts [dict create cells 0 logic 0 area 0.0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 RVT 0 LVT 0 SLVT 0 macros 0 blocks 0]
set types [dict create]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[string match fakeregfile_* $type]} {
    dict incr counts macros
    continue
  }
  if {$type eq "dqe_slice"} {
    dict incr counts blocks
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  dict incr types $type
  switch -glob -- $type {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
  switch -glob -- $type {
    DFF* - SDF* { dict incr counts flops }
    DHL* - DLL* { dict incr counts latches }
    ICG* { dict incr counts clock_gates }
    BUF* - HB* { dict incr counts buffers }
    INV* - CKINV* { dict incr counts inverters }
    TIE* { dict incr counts ties }
  }
  if {![string match BUF* $type] && ![string match HB* $type] && ![string match TIE* $type]} {
    dict incr counts logic
  }
}
set channel [open $out_dir/counts.txt w]
puts $channel "level $level"
puts $channel "package $package"
dict for {key value} $counts {
  if {$key eq "area"} {
    puts $channel [format "area_um2 %.1f" $value]
  } else {
    puts $channel "$key $value"
  }
}
foreach type [lsort [dict keys $types]] {
  puts $channel "cell $type [dict get $types $type]"
}
close $channel
