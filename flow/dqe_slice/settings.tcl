set design dqe_slice
set netlist build/synth/dqe_slice/synth.v
set sdc_files {constraints/dqe_slice.func.sdc}
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# floorplan
set die_width 100.224
set die_height 111.24
set core_margin 1.08
set macro_halo 1.0
set window_pin_channel 8.92
set context_pin_channel 8.92
set pin_rows 1.62
set pin_strip 4.32
set utilization_measure core
# the outline of the 52% plan, on which the top is built
set starting_utilization {0.49 0.55}
set placed_utilization_max 0.70
set pin_channel_min 5.0

# pins
set pin_groups {
  bottom {rsp_*} 0.03 0.42
  bottom {core_clk core_rst_n scan_*} 0.42 0.50
  bottom {fch_*} 0.50 0.62
  bottom {sreg_*} 0.62 0.97
  top {deq_*} 0.03 0.35
  top {out_*} 0.35 0.97
}
set pin_rules $pin_groups
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
set layer_adjustment 0.25

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 1.08
set strap_inset 0.594

# placement
set place_density 0.62

# Four-input OAI22 cells gathered in one spot, where their pins overflowed
# the horizontal tracks and a repair round's route stalled. A site on each
# side spreads them.
set padded_masters [list OAI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_SL]

# scan chains: clock, first chain, chains
set scan_chains {core_clk 0 8}
set sync_stages {}
# Chains ordered by clock gate took the slice's global-route overflow from
# 4,047 to 5,851 tracks and left its detailed route with violations, for
# about 670 fewer hold buffers, so the slice keeps the plain order.
set scan_by_clock_gate 0

# clock tree
set macro_clock_masters fakeregfile_*
set macro_clock_pins {rclk wclk}
set clock_max_skew 30
set clock_max_slew 60
# Sign-off holds register clock pins to 60 ps at the typical corner, where
# edges are about 0.8 times as fast as at the slow one. Repair on the routed
# layout holds them to 72 ps at the slow corner, since a net that a round
# routes again can take a long way round.
set clock_slew_limit_slow 72
set setup_margin 10
# The 8 ps of hold uncertainty in the constraints are the specification's
# and sign-off counts them too. The margin here covers what the flow does
# not see: estimated wires before routing, and a slice's hold reading 4 to
# 6 ps worse in flat timing than alone. Release 1.0 met hold at sign-off
# 2.1 ps (slice) and 1.5 ps (top) above it at FF.
set hold_margin 10
# up to eight rounds of repair on the routed slice: a repair near the pin
# rows can send a new net the long way round, which the next round mends
set eco_rounds 8
set macro_clock_buffer BUFx8_ASAP7_75t_R

# Trims of the tree on the routed layout. The gated branches arrive last: in
# the first clock_trim_rounds rounds of repair, a clock gate whose flip-flops
# arrive more than clock_gate_lift after the mean moves up one level of the
# tree. In every round, each leaf whose flip-flops arrive more than
# clock_skew_aim before the latest, at SS or at FF, is resized or padded at
# its input up to that floor, within the tree's slew limit. Arrivals are
# taken midway between early and late, as the clock report takes them, and
# the stage fails if a leaf is still outside after the last round.
set block_clock core_clk
set clock_gate_lift 8
set clock_skew_aim 26
set clock_trim_cells [lmap size {4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_R}]
set clock_pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set clock_trim_tolerance 1.0
set clock_trim_rounds 3

# hand-off views, from the routed layout unless VIEW_STAGE names another
set view_dir build/views/dqe_slice
set view_stage 6_1_final
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}

# spare cells: the kinds of a cluster and how many of each, the reach of a
# cluster, and the spares' share of the placed cells. Release 1.3's final
# layout held 1.25 times the standard cells present at this stage.
set spare_cells {
  INVx2_ASAP7_75t_R 3
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp67_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
  AOI21xp5_ASAP7_75t_R 2
  OAI21xp5_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  XOR2xp5_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_clock core_clk
set spare_reach 25.0
set spare_share 0.01
set spare_growth 1.25
set spare_pin_clearance [expr {$macro_halo + $pin_rows}]
set spare_window 15.0
set spare_fixed_share 0.2
# the pin strips below and above the macro rows are left to the port
# registers: with clusters there, the slice's register port flip-flops
# spread along the south edge and their clock leaf arrived 60 ps early
set spare_edge_strip $pin_strip
