# Layout settings of qsic, by stage

# floorplan
# The outline is an L: a box twice as wide as tall, less a notch in the
# north-east of 40% of the width and half the height, blocked for cells,
# wires and supply on every layer. The box was sized at RTL freeze from the
# frozen netlist at 62% of the L and is now a fixed number, because the chip
# plans around the block's abstract (runs/outline.rst, runs/rtl-freeze.rst).
set site CoreSite
set outline_shape L
set die_width 3921.6
set die_height 1965.6
set utilization 0.62
set notch_width_share 0.4
set notch_height_share 0.5
set core_margin_x 4.8
set core_margin_y 3.78
set notch_pin_clearance 0.3

# groups: u_lanes_sw in the north-west, u_lanes_aon mirrored under the
# notch, with a channel of at least group_channel between their pin edges
set group_master qsic_lane_group
set group_switched u_lanes_sw
set group_always_on u_lanes_aon
set group_channel 150.0

# SRAMs, in facing pairs east of the west logic: delay line at the south,
# context banks under the band below u_lanes_sw. Over the banks only Metal5
# and TopMetal1 are open, so wires that cross the stack from south to north
# need the gaps between and beside the banks. The channel between facing
# rows carries both rows' pins out to the gaps, and at 100 um it still
# overflowed where it meets the middle gap of the context pair.
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set delay_pattern {u_delay_line.*}
set context_pattern {u_ctx_mgr.*}
set bank_gap 60.0
set bank_channel 130.0
set bank_halo 10.0
set bank_east_gap 120.0
set bank_south_margin 80.0
set bank_west_margin 100.0
set bank_pair_gap 40.0
set band_margin 40.0

# cell density in front of the groups' pin edges, by depth in um, and in
# the SRAM gaps
set pin_edge_steps {80.0 40}
set pin_edge_margin 20.0
set bank_gap_density 20

# pins: composite on the west edge of the top logic, residual on the notch's
# south edge next to the inner corner, the rest on the south edge west of
# u_lanes_aon. iso_en goes to the east end of the south edge, nearest the
# clamps in the channel, since its 3.2 ns budget leaves little for the tree
# that reaches them.
set pin_pitch 2.4
set pin_pitch_min 0.96
set pin_plan {
  {{cmp_*} left {0.25 * $band_y} {0.25 * $band_y + 24 * 4.8} {Metal3 Metal5}}
  {{res_*} notch {$notch_x + 20.0} {$notch_x + 20.0 + 25 * 4.8} {Metal2 Metal4}}
  {{iso_en} bottom {$aon_x - 30.0} {$aon_x - 20.0} {Metal2}}
  {* bottom {40.0} {$aon_x - 40.0} {Metal2 Metal4}}
}

# tracks: Metal1 to Metal5 on the cells' grid, 0.48 across and 0.42 up
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set coarse_track_layers {TopMetal1 TopMetal2}

# routing: TopMetal2 belongs to the chip
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5

# pdn
# Upright TopMetal1 straps: VDD and VSS over the always-on area, VDD_SW and
# VSS over u_lanes_sw only, joined to the groups' Metal5 supply pins. Metal5
# straps cross the top SRAMs' Metal4 pins. Over the top cells, narrow Metal5
# straps tie the TopMetal1 straps together, each centred between two rails
# (row pitch 3.78 um), so that no rail loses its stacks.
set rail_width 0.44
set strap_tm1_width 5.0
set strap_tm1_pitch 40.0
set strap_tm1_offset 20.0
set rail_via_columns 6
set strap_m5_width 2.6
set strap_m5_pitch 37.8
set strap_m5_offset 9.0
set strap_m5_core_width 1.0
set strap_m5_core_pitch 60.48
set strap_m5_core_offset 16.51
set strap_m5_core_spacing 29.24
set bank_grid_halo 5.0
set group_sw_join 5.0
set group_sw_join_reach 20.0

# supply taps: the chip's feed points on TopMetal1, {x y reach} in um
# Each group has one tap of each of its nets at its centre, the two trunks
# 40 um apart and reaching across the group, and the four VDD_SW taps share
# one trunk. The top's taps stand at the load centres of four (VSS) and five
# (VDD) areas of equal load of the placed top-29. In the band between
# u_lanes_sw and the notch the VSS tap sits in the middle of the band and the
# VDD tap near its top, so that neither trunk cuts the other net's straps
# from their load (runs/top-30.rst).
set supply_taps {
  VDD {
    {3081.84 346.97 850} {384.0 813.0 300} {1034.0 681.0 300}
    {1810.0 562.0 300} {2014.0 1850.0 300} {2765.0 846.0 300}
  }
  VSS {
    {3081.84 306.97 850} {839.76 1618.63 850} {467.0 753.0 300}
    {1282.0 589.0 300} {1906.0 1600.0 300} {2536.0 759.0 250}
  }
  VDD_SW {
    {234.8 1658.63 200} {634.8 1658.63 200} {1034.8 1658.63 200} {1434.8 1658.63 200}
  }
}
set trunk_width 16.0
set trunk_gap 2.0

# scan
# 16 chains on scan_in and scan_out, of which the first 8 run through the
# chains of u_lanes_aon. The chains of u_lanes_sw stay on scan_sw_in and
# scan_sw_out through the clamps.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_enable_fanout 8
# The TAP's flops stay off the chains: the tester drives BIST through the
# TAP in its own tck domain, and several of them work on the falling edge.
set scan_exclude {u_tap.*}
set sync_first_stage {*.meta*}
set scan_group_instance u_lanes_aon
set scan_group_chains 8
set scan_group_in_pin scan_in
set scan_group_out_pin scan_out
set scan_region_instance u_lanes_sw
set scan_region_in_port scan_sw_in
set scan_region_out_port scan_sw_out

# the group's longest chain, from its own stitching
set scan_group_chain_length 0
set group_chain_report [file dirname $results]/qsic_lane_group/reports/scan_chains.rpt
if {[file exists $group_chain_report]} {
  set chain_file [open $group_chain_report]
  foreach line [lrange [split [read $chain_file] "\n"] 1 end] {
    if {[string is integer -strict [lindex $line 0]]} {
      set scan_group_chain_length [expr {max($scan_group_chain_length, [lindex $line 4])}]
    }
  }
  close $chain_file
}

# place
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill* sg13g2_antennanp}
# The top fills 54% of its core. Its placer spread cells at 0.65 and the
# last overflow sat where cells reached that density right beside the
# thinned strips, so it spreads them at 0.6.
set place_density 0.6
# Cells swell where the routes crowd, at the mouth between u_lanes_aon's
# corner and the notch above all, through which the whole pocket east of it
# routes west.
set place_routability 1
set place_pad_global 0
set place_pad_detail 0
set place_setup_margin 0.0
set keep_instances {u_iso_clamp.*}
set clamp_region u_lanes_sw
set clamp_pattern {u_iso_clamp.*}
set clamp_data_pin B_N
set port_buffer sg13g2_buf_4

# clock inputs, which the tree builder buffers
set clock_ports {clk axi_clk tck}

# groute
# The group routed clean in a few passes at 0.65 and 0.5, and so did the top
# at 0.5 and 0.4, in under six. Its last overflow was a few tracks short of
# Metal2 at SRAM pins and of Metal3 and Metal5 at the mouth of the pocket
# east of u_lanes_aon, in places that moved with each placement, so the top
# keeps less of these in hand. TopMetal1 is the only vertical layer over the
# SRAMs, and with 15% kept in hand a column beside a supply strap over a
# context bank had one track, too few for two crossing nets, so all of it
# is given to the router.
set layer_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.1 TopMetal1 0.0}

# cts
# Leaves of at most 8 sinks, by the kit's fanout limit. Hold is repaired at
# the fast corner with 0.1 ns in hand, which the SRAMs' inputs need.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_ndr half
set cts_port_buffer sg13g2_buf_8
set cts_setup_margin 0.05
set hold_margin 0.1

# global, detail
set diode_cell sg13g2_antennanp
set edge_diodes blocks
set antenna_margin 10
# On the global routes setup is repaired with 0.15 ns in hand: a weak gate on
# a long wire read 0.36 ns slower once routed in detail.
set global_setup_margin 0.15
set bottom_routing_layer Metal2
set top_routing_layer TopMetal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# libraries of the fast and typical corners, from the slow ones' names
set view_corners {
  typ {slow_1p08V_125C typ_1p20V_25C lane_group_slow lane_group_typ}
  fast {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C bm_bist_slow_1p08V_125C bm_bist_fast_1p32V_m55C
    lane_group_slow lane_group_fast}
}

# eco
# Setup is repaired once more on the extracted routes, with 0.3 ns in hand.
# Sign-off found weak gates on long wires that the estimates before routing
# had missed (an or3_1 on 235 fF into a context bank, -0.20 ns).
set eco_setup_margin 0.3

# Hold is repaired there too, on parasitics extracted and scaled per corner
# as sign-off does.
set eco_hold_margin 0.04

# Slew and load are repaired after the hold buffers with 20% in hand, since
# the changed nets are timed on estimated wires until sign-off extracts them.
# Without it, hold buffers on context bank pins left 0.76 ns of slew against
# 0.595 and 73 fF on a read data pin against 64.
set eco_electrical_margin 20
