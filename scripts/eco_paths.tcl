# slack at the registers that the ECO changes, on a level's routed layout
source flow/procs.tcl
load_settings
set corners {SS FF}
set clock_tree_built 1
read_libraries
read_db build/flow/$level/final.odb
read_spef build/flow/$level/final.spef
read_constraints

set endpoints {
  {u_register_port.u_core.result_rdata\[9\]$_DFF_P_/D}
  {u_register_port.u_core.result_rdata\[32\]$_DFF_P_/D}
  {u_register_port.u_core.result_rdata\[33\]$_DFF_P_/D}
  {u_register_port.u_core.u_global_registers.error_seen$_DFFE_PP_/D}
  spare_6_sdfh_2/D
}
foreach pin $endpoints {
  set line [format "%-62s" $pin]
  foreach {corner check} {SS max FF min} {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $check -scenes $corner]
    set slack -
    if {[llength $path] > 0} {
      set slack [format %+.1f [get_property [lindex $path 0] slack]]
    }
    append line [format "  %s %s %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
  }
  puts "eco paths $level: $line"
}
