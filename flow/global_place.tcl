source flow/procs.tcl
load_settings
open_stage 2_4_spare_cells
apply_layers_and_cells

# global placement with the macros and pins fixed
global_placement -timing_driven -density $place_density

# The regions have placed their units. The legalizer keeps every other cell
# out of a region, which would leave the buffers that repair and the clock
# tree add for a unit no room beside it, so the regions end here.
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

# a buffer at every data port
buffer_ports -buffer_cell $port_buffer

# slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect
check_macros
check_supplies 0

report_utilization
report_placed_timing 3_1_global_place
save_stage 3_1_global_place
