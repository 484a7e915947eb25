# Release 1.1: the counter clear as a functional ECO on the routed top of
# release 1.0.1, signed off at the same limits
include = ["signoff/qsic.limits.toml", "signoff/qsic_top.toml"]
name = "qsic-eco"
design = "build/qsic_eco/design.json"

[vars]
group_views = "build/qsic_lane_group/final"

# The equivalence check compares the ECO's netlist with a synthesis of the
# patched RTL.
[files]
synth = "build/qsic_eco/synth.v"
def = "build/qsic_eco/final.def"
gds = "build/qsic_eco/final.gds"

# The start is the routed top of release 1.0.1. Its ports, pins, outline,
# placement and clock tree stay, with no exception. The fillers that make
# room for the new cells are not counted as cells.
[frozen]
start = "build/qsic/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the change. 191 gates make the clear, 61 buffers carry far
# signals to them, and the hold repair adds 17 (269 in eco-1),
# so 320 leaves room for a repair that takes a few more. No start cell may
# move or go.
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The gates' own nets, the D nets that they take over and the nets that
# they tap are all that the router should touch: 576 in eco-1.
[[goal]]
figure = "nets_rerouted"
max = 640

# supply feed points
# Six taps each for VDD and VSS over the always-on area and four for VDD_SW
# inside the region, on TopMetal1, as [layer, x, y] in um. They are fixed in
# the layout settings, and the grid stage writes them to
# build/qsic/power_sources.toml, from which they are copied here.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 3081.840, 346.970], ["TopMetal1", 384.000, 813.000], ["TopMetal1", 1034.000, 681.000], ["TopMetal1", 1810.000, 562.000], ["TopMetal1", 2014.000, 1850.000], ["TopMetal1", 2765.000, 846.000]]
sources.VSS = [["TopMetal1", 3081.840, 306.970], ["TopMetal1", 839.760, 1618.630], ["TopMetal1", 467.000, 753.000], ["TopMetal1", 1282.000, 589.000], ["TopMetal1", 1906.000, 1600.000], ["TopMetal1", 2536.000, 759.000]]
sources.VDD_SW = [["TopMetal1", 234.800, 1658.630], ["TopMetal1", 634.800, 1658.630], ["TopMetal1", 1034.800, 1658.630], ["TopMetal1", 1434.800, 1658.630]]
