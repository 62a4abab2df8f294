source flow/procs.tcl
load_settings
set corners {SS TT FF}
set clock_tree_built 1
read_libraries
read_def [stage_path 6_0_patched.def]
if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
  source $::env(FLOW_STAGE_SETTINGS)
}
set_wire_values
read_constraints

set file [open [stage_path eco_nets.txt]]
set changed [split [string trim [read $file]] \n]
close $file
set open_nets {}
foreach name $changed {
  dict set open_nets $name 1
}

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_text {shapes} {
  return [lmap shape $shapes {
    lassign $shape kind object
    list $kind [$object getName] {*}[lrange $shape 2 end]
  }]
}

# Every other signal net is held: its shapes go in as special wires, which
# the router takes as fixed, and its own wire is set aside meanwhile. Clock
# wires from the lowest clock layer up are held one track wider on each
# side, so that no new wire runs beside them and adds coupling to the trees.
set clock_bottom [[[[ord::get_db] getTech] findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set held {}
set start_shapes {}
set set_aside {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  dict set start_shapes [$net getName] [shape_text $shapes]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      if {[$net getSigType] eq "CLOCK" && [$layer getRoutingLevel] >= $clock_bottom} {
        set margin [$layer getPitch]
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
      }
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  dict set set_aside [$net getName] $wire
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held, [llength $changed] nets open"

set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -congestion_report_file [stage_path 6_1_congestion.rpt] -verbose
detailed_route -output_drc [stage_path 6_1_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
  -top_routing_layer [lindex [split $eco_signal_layers -] 1] -verbose 1
# the widened clock wires meet their neighbours in this session, so only
# the check of the restored layout below is judged
puts "route: [detailed_route_violations [stage_path 6_1_route_drc.rpt]] markers with the held nets"

# the held nets go back to plain nets, each with the wire it started with
set moved {}
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  [dict get $set_aside [$net getName]] attach $net
  set wire [$net getWire]
  if {$wire eq "NULL" || [shape_text [wire_shapes $wire]] ne [dict get $start_shapes [$net getName]]} {
    lappend moved [$net getName]
  }
}
puts "eco: [llength $moved] held nets changed"
if {[llength $moved] > 0} {
  error "eco: held nets changed: [lrange $moved 0 19]"
}
foreach name $changed {
  set net [[block] findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "eco: $name was not routed"
  }
}

if {[router_options CHECK] eq {}} {
  error "eco: the router's check of the whole layout is not set up"
}
detailed_route -output_drc [stage_path 6_1_final_drc.rpt] {*}[router_options CHECK]
set violations [detailed_route_violations [stage_path 6_1_final_drc.rpt]]
puts "drc: $violations violations in the final layout"

write_db [stage_path 6_1_final.odb]
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog -remove_cells $filler_cells [stage_path final.v]

extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_path final.spef]
read_spef [stage_path final.spef]
report_clock_tree 6_1_final
report_stage_timing 6_1_final
if {$violations > 0} {
  error "route: $violations violations left, see [stage_path 6_1_route_drc.rpt]"
}
