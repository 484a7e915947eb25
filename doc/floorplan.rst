Quitman-SIC floorplan and power
===============================

The block is an L on a box twice as wide as tall. The channelizer fills the
north-east notch, which takes 40% of the width and half the height. The
switched group ``u_lanes_sw`` sits in the north-west, and ``u_lanes_aon`` is
the same hard macro, mirrored, under the notch, so that both pin edges face
the channel between them. The top logic fills the west of the lower strip
and the band under ``u_lanes_sw``, with its eight memories in facing rows.

Outline
-------

Both dies were sized at RTL freeze from the frozen netlists, with every flop
counted at the size of its scan twin and the cells and memories at 62% of
the core (runs/rtl-freeze.rst). Since then they are fixed numbers in the
layout settings, because chip integration plans around the block's
abstract. The floorplan stage reports how full a later netlist makes the
fixed core, and a netlist that no longer fits at about 62% is a finding, not
a reason to move the outline.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Die (um)
     - Core fill at freeze
   * - ``qsic_lane_group``
     - 1,669.92 x 646.38
     - 61.6% of the core
   * - ``qsic``
     - 3,921.60 x 1,965.60, notch from (2,352.96, 982.80)
     - 62.0% of the L

Supply grid
-----------

The memories block Metal1 to Metal4, so the grids run on Metal5 and
TopMetal1, and TopMetal2 is left to the chip. Inside the group, Metal4
straps (2.2 um every 50.4 um) join the Metal1 rails and stop at the
memories, and Metal5 straps (2.6 um every 37.8 um) cross them and the
memories' Metal4 supply pins. The group's Metal5 straps are its supply pins.

At the top, upright TopMetal1 straps 5 um wide stand every 40 um for each
net. VDD and VSS cover the always-on area, and VSS and VDD_SW cover
``u_lanes_sw`` only. The straps join the top's rails through stacks of six
cuts, the groups' Metal5 pins and the memories' Metal5 grids. Thin Metal5
straps between two rails tie the TopMetal1 straps together over the top
logic.

Feed points
-----------

The chip feeds the block at six taps each for VDD and VSS, and four for
VDD_SW inside the region, all on TopMetal1. A tap on a single strap pushes
all of its current along that strap, and in run top-29 that alone gave
about 9 mV at every tap. Each tap therefore sits on a horizontal TopMetal1
trunk, 16 um wide, that joins every strap of its net within its reach.
Straps of the other nets are cut 2 um short of the trunk, and their pieces
stay joined through Metal5 and the rails.

Each group draws its power through its own pins, so each group gets one tap
of each of its nets at its centre, with the two trunks 40 um apart and
reaching across the group. The four VDD_SW taps share one trunk across
``u_lanes_sw``. The top logic and memories draw the rest. We grouped the
placed cells of run top-29 by their power into areas of equal load, four for
VSS and five for VDD, and set a tap at the load centre of each. The
coordinates are fixed in the layout settings, and the flow writes them out
as the sign-off command's sources. The integration notes list them with the
current that each one carries.

A trunk of one net must not cut the other net's straps between their own
tap and their load. In the band between ``u_lanes_sw`` and the notch, a VDD
trunk at the load centre near the foot of the band first cut every VSS strap
of the band from its tap, and the band's VSS drop rose to 13 mV. The VSS
tap of that area now sits in the middle of the band and the VDD tap near its
top, and the band's drop fell to 3 mV (runs/top-30.rst).

Drop budget
-----------

The requirements allow 2% of the supply per rail at 1.25 times the peak
workload, which is 1.6% at the workload's own power. The drops of the two
levels add, since a group's cells see the top's drop at its pins plus the
group's own. The group's grid read 0.084% in run group-06, so it takes
0.25%, three times that figure, because its own bench now plays a heavier
workload than the top's. The top takes the remaining 1.35%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - Group
     - Top
     - Sum
   * - Budget at the workload's power
     - 0.25%
     - 1.35%
     - 1.6%
   * - Budget at 1.25 times the workload
     - 0.31%
     - 1.69%
     - 2.0%
