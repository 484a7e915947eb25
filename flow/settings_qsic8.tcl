# Layout settings of qsic in the eight-lane derivative, read after release
# 1.1's

# floorplan
# The box comes from the rule of release 1.1 on the derivative's netlists
# (runs/qsic8-outline.rst) and is now a fixed number.
set die_width 5142.24
set die_height 2574.18

# The top logic fills a third of its area, and the placer spread the
# correlator into the channel under the notch as far as 1.3 mm east of the
# inner corner. Its wires then all ran back west through the channel, whose
# global route overflowed on 8,500 gcell edges. From 500 um east of the
# combiner's corner the channel keeps few cells, bar a strip over
# u_lanes_aon's pin edge for the buffers of its partial sum. The placer
# takes a density blockage as a hard one.
# The strip is the 80 um that the pin edge's own density step already
# thins. At 160 um the placer filled the free 80 um above that step with
# correlator channel 6, strung out 1.4 mm east of the corner, whose
# accumulators then read -1.41 ns at placement (the other channels -0.19 to
# +0.41 ns) and missed setup in sign-off after the ECO stage. With the strip
# at 80 um and the channel open for 150 um east of the corner, the cells
# that the strip had held crowded the corner instead, and the next netlist
# routed 164 gcell edges over the real tracks there, all correlator wires.
# So the channel is open at full height for 500 um east of the corner, a
# pocket of about the strip's old area in which a channel stays compact.
set channel_east_open 500.0
set channel_east_margin 80.0
set channel_east_density 5

# The wires between the channel and the strip east of u_lanes_sw turn round
# the notch's inner corner, where the global route ran three upright edges
# two tracks over the real ones. The corner of the strip keeps no cells,
# less of Metal2 is held back than in release 1.1's top, and the residual
# pins stand 60 um clear of the corner (20 um in release 1.1). With a
# keep-out of 100 x 100 um one edge stayed a track over, in the gcell that
# the notch's west edge halves, under correlator cells placed against that
# edge above the keep-out, so the keep-out runs 400 um up the edge. Holding
# back a tenth of TopMetal1 instead put two edges over the context banks
# over, where it is the only upright layer, and 150 rounds of the router in
# place of 50 did not clear the edge. After the reset repair the placer put
# correlator gates right under the corner, fed from the correlator north of
# it, and three upright wires ran over the real tracks of the halved gcell,
# so the keep-out also reaches 50 um below the corner.
set notch_corner_keepout {100.0 400.0 50.0}

# The first routed derivative left 142 cells east of the notch's inner
# corner in the row right under the notch without VSS, whose rail ends at
# the corner with the row above. That row keeps no cells east of the corner.
set notch_row_keepout 1

# SRAMs as release 1.1's, with 80 um between the banks of a row in place of
# 60. With the corner cleared, the global route ran nine upright edges a
# track over in the gap between the context banks, which carries the wires
# that cross the stack from south to north.
set bank_gap 80.0
set layer_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.1 TopMetal1 0.0}

set pin_plan {
  {{cmp_*} left {0.25 * $band_y} {0.25 * $band_y + 24 * 4.8} {Metal3 Metal5}}
  {{res_*} notch {$notch_x + 60.0} {$notch_x + 60.0 + 25 * 4.8} {Metal2 Metal4}}
  {{iso_en} bottom {$aon_x - 30.0} {$aon_x - 20.0} {Metal2}}
  {* bottom {40.0} {$aon_x - 40.0} {Metal2 Metal4}}
}

# pdn
# The derivative draws about 1.7 times release 1.1's current through the
# same tap counts, so the TopMetal1 trunks are 1.7 times as wide and the
# straps 1.3 times. Over u_lanes_sw the VDD_SW and VSS straps stand 10 um
# apart centre to centre. At 6.8 um and wider the grid generator left
# VDD_SW without a strap, so they stay at 6.5 um, 3.5 um apart.
set strap_tm1_width 6.5
set trunk_width 27.0

# supply taps: {x y reach} in um
# One tap of each net at the centre of each group, reaching across it. The
# rest stand at the load centres of the top's own cells in the placed
# derivative qsic8-top-02 (scripts/load_centres.py, by cell area), five
# areas for VDD and four for VSS. In the south-west both centres fell 9 um
# apart, so the VDD tap moved down and the VSS tap up by about 40 um, the
# VDD tap one more micron so that its trunk's cut leaves no sliver of a VSS
# Metal5 strap that it half covers. The four VDD_SW taps share one trunk
# over the middle of u_lanes_sw.
set supply_taps {
  VDD {
    {3972.48 471.71 1200} {663.0 1063.0 300} {1107.0 296.0 300}
    {1785.0 1156.0 300} {2676.0 1938.0 300} {2916.0 1075.0 300}
  }
  VSS {
    {3972.48 431.71 1200} {1169.76 2102.47 1200} {721.0 1099.0 300}
    {1077.0 386.0 300} {1945.0 1082.0 300} {2836.0 1633.0 300}
  }
  VDD_SW {
    {296.04 2162.47 290} {878.52 2162.47 290} {1461.00 2162.47 290} {2043.48 2162.47 290}
  }
}

# place
# The placer's timing repair had buffered the wires from 21 of the 256 read
# data pins, and those registers were left where they stood. The buffers go
# and every register comes to its pin, as in the group.
set read_register_buffers 1

# cts
# The tree builder gave a context bank's clock pin a branch through a
# sg13g2_buf_1 and a sg13g2_buf_4 (0.9 ns for two levels, slew 0.37 ns), so
# the macro's clock came 0.45 ns after its read registers' and the read
# path missed by 0.08 ns. The tree takes no buffer weaker than buf_4.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# eco
# On the repaired RTL sign-off read the accumulators of correlator channel 6
# 0.17 ns short behind a wide fan-out of its filtered sample, after the ECO
# stage had stopped its setup repair at 0.3 ns in hand on its own timer with
# room left. The derivative repairs to 0.45 ns, which left one endpoint
# 0.05 ns short; 0.6 ns left 37 endpoints 0.13 ns short.
set eco_setup_margin 0.45
