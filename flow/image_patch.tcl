source flow/procs.tcl
load_settings

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# the patch's nets keep their wires, every other net and the fill go
set file [open $::env(IMAGE_NETS)]
set patch_nets [split [string trim [read $file]] \n]
close $file
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [[block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getName] ni $patch_nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# used spares and the patch's nets in the highlight colours, in a window
# 15 um round the spares and the registers they feed
set xs {}
set ys {}
set file [open $::env(IMAGE_PATCH)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  select -type Inst -name [lindex $fields 2] -highlight 0
  lappend xs [lindex $fields 3]
  lappend ys [lindex $fields 4]
  set fed [[block] findInst [lindex $fields 7]]
  if {$fed ne "NULL"} {
    lappend xs [microns [lindex [$fed getLocation] 0]]
    lappend ys [microns [lindex [$fed getLocation] 1]]
  }
}
close $file
set die [[block] getDieArea]
set area [list [expr {max([microns [$die xMin]], [tcl::mathfunc::min {*}$xs] - 15)}] \
  [expr {max([microns [$die yMin]], [tcl::mathfunc::min {*}$ys] - 15)}] \
  [expr {min([microns [$die xMax]], [tcl::mathfunc::max {*}$xs] + 15)}] \
  [expr {min([microns [$die yMax]], [tcl::mathfunc::max {*}$ys] + 15)}]]
foreach name $patch_nets {
  select -type Net -name $name -highlight 1
}
foreach control {Layers/* Blockages/* Tracks/* Misc/*} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
