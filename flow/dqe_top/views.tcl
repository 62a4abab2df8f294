source flow/procs.tcl
load_settings
set clock_tree_built 1
read_libraries
read_db [stage_path 6_1_final.odb]
set_wire_values

# The chip buffers each input on its own, and the model would count the
# constraints' driving cell into every arc, so the views are timed without it.
set view_dir build/views/$level
file mkdir $view_dir
set stripped [open $view_dir/${level}_$corner.views.sdc w]
foreach path $sdc_files {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $stripped $line
    }
  }
  close $file
}
close $stripped

# one corner in this session, with the slices' views of the same corner
read_spef [stage_path final.spef]
set sdc_files [list $view_dir/${level}_$corner.views.sdc]
read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
