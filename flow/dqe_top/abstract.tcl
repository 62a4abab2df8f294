source flow/procs.tcl
load_settings
read_libraries
read_db [stage_path 6_1_final.odb]

# signals use M1 to M7 over the whole block and the supplies M8 and M9, so
# every layer is closed but for the pins
set view_dir build/views/$level
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
