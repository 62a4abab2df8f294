set design dqe_top
set netlist build/synth/dqe_top/synth.v
set sdc_files {constraints/dqe_top.func.sdc}
set slice_views build/views/dqe_slice
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $slice_views/dqe_slice.lef]
set macro_liberty [list $lib_dir/fakeregfile_128x64.lib $slice_views/dqe_slice_CORNER.lib]

# floorplan
set core_margin 2.16
set south_band 38.07
set north_band 27.0
set slice_channel 11.664
set slice_grid 0.432
set macro_halo 1.08
set pin_channel 8.92
set pin_rows 1.62
set tag_track_shift 0.216
set slice_count 4
set utilization_measure rows
set starting_utilization {0.0 0.52}
set placed_utilization_max 0.70
set pin_channel_min 5.0

# packet buffer stages, each in the channel east of the slice named
set packet_buffer_stages {
  u_pbuf_stage0* 0
  u_pbuf_stage1* 2
}
set packet_buffer_bits 576
set packet_buffer_band 60.0
set bus_register_inset 0.54
set bus_register_pitch 1.62

# consumer crossbar, in the north band
set crossbar_pattern u_consumer_xbar.*
set crossbar_ports cons_*

# pins
set pin_groups {
  bottom {cfg_* reg_clk reg_rst_n} 0.16 0.32
  bottom {core_clk ft_rst_n scan_en scan_in\\[[0-9]\\] scan_in\\[1[0-5]\\] scan_in\\[3[2-9]\\] scan_in\\[4[0-9]\\]
          scan_out\\[[0-9]\\] scan_out\\[1[0-5]\\] scan_out\\[3[2-9]\\] scan_out\\[4[0-9]\\]} 0.32 0.36
  bottom {m_axi_*} 0.36 0.64
  bottom {scan_in\\[1[6-9]\\] scan_in\\[2[0-9]\\] scan_in\\[3[01]\\]
          scan_out\\[1[6-9]\\] scan_out\\[2[0-9]\\] scan_out\\[3[01]\\]} 0.64 0.68
}
set centre_pins {core_rst_n}
set pin_rules [concat $pin_groups {
  bottom {core_rst_n} 0.49 0.51
  left {pbuf_in* ft_clk} 0.0 1.0
  right {pbuf_out*} 0.0 1.0
  top {cons_*} 0.0 1.0
}]
set consumer_pins {cons_req_valid cons_req_queue cons_req_credit cons_valid cons_ready cons_queue cons_desc}
set consumer_ports 8
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bus_pin_layer M6

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set layer_adjustment 0.25
set slice_cover_layers {M6 M7}

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 1.08
set strap_inset 0.594
set slice_north_halo 0.0
set upper_pitch 10.88
set upper_offset 2.72
set m6_strap_width 0.288
set m7_strap_width 0.288
set m8_strap_width 1.7
set m8_second_offset 2.72
set m9_strap_width 2.0
set tag_strap_pitch 2.16
set tag_strap_offset 0.3
set tag_via_pitch 2.16
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# chip supply bumps, each rail's a bump pitch apart along rows that alternate
# between the rails, the rows of one rail offset by half a pitch from the
# other's, and a bump in every row of the first and last columns; M9 takes a
# fifth of the bump pitch, so that every bump of the lattice's own places
# lies midway between two M9 straps of its net
set bump_pitch 43.2
set bump_pad 16.0
set bump_origin {15.12 14.72}
set m9_strap_pitch [expr {$bump_pitch / 5}]

# placement
set place_density 0.60
# The pbuf_out port buffers have no rows beside their pins, and the
# legalizer packed 288 of them into each east corner, where they drew
# 0.47 mW in a 4 um square (run record Area recovery of the top). Padding of
# five sites each side spreads a corner's buffers over about 2.4 times the
# area.
set padded_ports pbuf_out*
set padded_port_sites 5

# scan chains: clock, first chain, chains; the slices' own chains are 31 to 0
set scan_chains {core_clk 32 8 ft_clk 40 2 reg_clk 42 1}
set sync_stages {.stage1 .stage2}
# neighbours in a chain share a clock gate where they can
set scan_by_clock_gate 1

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
# flat timing counts the port budgets from the mean clock arrival of all
# registers, the slices' included, about 15 ps after the top's own mean
set setup_margin 25
# The 8 ps of hold uncertainty in the constraints are the specification's
# and sign-off counts them too. The margin here covers what the flow does
# not see: estimated wires before routing, and a slice's hold reading 4 to
# 6 ps worse in flat timing than alone. Release 1.0 met hold at sign-off
# 2.1 ps (slice) and 1.5 ps (top) above it at FF.
set hold_margin 10
set eco_rounds 4
set macro_clock_buffer BUFx8_ASAP7_75t_R
# The band trees also have leaves that drive clock gates alone, about 70 ps
# before the flip-flops, so the tag table's clock pins go to the nearest leaf
# that drives flip-flops.
set macro_clock_flop_leaves 1
set block_master dqe_slice
set block_clock core_clk
set block_clock_pin core_clk
set block_latency_file $slice_views/dqe_slice_SS.latency
set block_clock_buffer BUFx2_ASAP7_75t_R
set block_clock_tolerance 10

# core_clk trunk and band trees. The band trees take no non-default rule,
# since with doubled spacing their upper nets climbed to M6 and M7 through via
# stacks and came out later than estimated, and no buffer below BUFx6f, which
# keeps the routed edges at the flip-flops within the limit.
set clock_trunk_cell BUFx24_ASAP7_75t_R
set clock_channel_inset 2.0
set clock_tree_options [list -apply_ndr none -buf_list [lmap size {6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_R}]]
set clock_pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set clock_balance_tolerance 5

# Trims of the band trees on the routed layout. In the first round of
# repair the band roots, the buffers above the leaves and the slice pins move
# towards the mean of the top's flip-flops. The north band's upper nets are
# long, so its branches carry about 25 ps more wire delay than the south
# band's, which its root pads make up in cell delay. Wire delay hardly
# changes from SS to FF while cell delay halves, so the bands line up at one
# corner only and no buffer size at the roots mends both. The later rounds
# therefore trim the leaves towards a window of clock_skew_aim, placed at
# each corner where the fewest leaves lie outside it. An early leaf is
# resized or padded. A late one first takes a faster threshold flavour of
# its cell, which gains more at SS than at FF and moves no wire. Clock gates
# are not moved up the tree here, since lifted branches came out 7 to 10 ps
# later than estimated once routed.
set clock_band_roots {clock_south clock_north}
set clock_trim_cells [lmap size {4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_R}]
set clock_trim_flavours {L SL}
set clock_trim_tolerance 4
set clock_trim_rounds 1
set clock_window_centred 1
set clock_skew_aim 25
set clock_skew_tolerance 0.5
set clock_leaf_slew_limit $clock_max_slew

# spare cells: the kinds of a cluster and how many of each, the reach of a
# cluster, and the spares' share of the placed cells. Release 1.3's final
# layout held 1.46 times the standard cells present at this stage.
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
set spare_growth 1.46
set spare_pin_clearance [expr {$macro_halo + $pin_rows}]
# the packet buffer's bus registers fill about 40 % of the channel rows
# around their bus
set spare_window 15.0
set spare_fixed_share 0.2
