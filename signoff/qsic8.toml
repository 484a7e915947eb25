include = ["signoff/qsic8.limits.toml", "signoff/qsic_top.toml"]
design = "designs/qsic8.json"

# The derivative's top is built from the release's sources at four lanes
# a group (make CONFIG=qsic8), in build/qsic8.
[vars]
group_views = "build/qsic8/qsic_lane_group/final"

[files]
synth = "build/qsic8/qsic/synth.v"
def = "build/qsic8/qsic/final.def"
gds = "build/qsic8/qsic/final.gds"

# supply feed points
# Six taps each for VDD and VSS over the always-on area and four for VDD_SW
# inside the region, on TopMetal1, as [layer, x, y] in um. They are fixed in
# the layout settings, and the grid stage writes them to
# build/qsic8/qsic/power_sources.toml, from which they are copied here.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 3972.480, 471.710], ["TopMetal1", 663.000, 1063.000], ["TopMetal1", 1107.000, 296.000], ["TopMetal1", 1785.000, 1156.000], ["TopMetal1", 2676.000, 1938.000], ["TopMetal1", 2916.000, 1075.000]]
sources.VSS = [["TopMetal1", 3972.480, 431.710], ["TopMetal1", 1169.760, 2102.470], ["TopMetal1", 721.000, 1099.000], ["TopMetal1", 1077.000, 386.000], ["TopMetal1", 1945.000, 1082.000], ["TopMetal1", 2836.000, 1633.000]]
sources.VDD_SW = [["TopMetal1", 296.040, 2162.470], ["TopMetal1", 878.520, 2162.470], ["TopMetal1", 1461.000, 2162.470], ["TopMetal1", 2043.480, 2162.470]]
