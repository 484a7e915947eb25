Outlines from the first synthesis counts
========================================

Until RTL freeze the floorplan stage sized both outlines from the netlist it
read, so the numbers below followed the RTL and were worked again on every
run. Since the freeze both dies are fixed numbers in the layout settings.
This record gives the rule and the figures of two pairs of runs, before and
after the lane count was lowered.

Rule
----

Cell area counts every standard cell of the netlist, with each flop at the
size of its scan twin (sg13g2_sdfrbpq_1 in place of sg13g2_dfrbpq_1, 68.9
against 52.6 um2), because the scan stage swaps them right after the
floorplan. Macro area counts the SRAMs and, at the top, both groups at their
full outline. The core is the sum over 62%.

The group keeps the height over width of the plan's first estimate (0.83 /
2.17), so that it still fills the north-west strip of the top. The top's L
covers 80% of its box (the notch takes 40% of the width and half the
height), and the box is twice as wide as tall. The box is then grown, if
needed, until u_lanes_sw fits west of the notch (width at least the group's
width over 0.6) and both groups fit above each other with a channel of
150 um between their pin edges (height at least twice the group's height
plus 150 um). Widths are rounded up to whole sites (0.48 um) and heights to
whole rows (3.78 um), and the die adds 4.8 um at each side and 3.78 um at the
bottom and top.

Figures
-------

Runs ``group-01`` and ``top-03`` used a copy of the RTL with four lanes a
group. Runs ``group-02`` and ``top-05`` used the RTL after the sizing
parameter was set to two lanes a group.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Plan estimate (group / top)
     - ``group-01`` / ``top-03``
     - ``group-02`` / ``top-05``
   * - cells of the level
     - 42,000 / 30,000
     - 59,597 / 89,074
     - 28,452 / 54,058
   * - registers
     -
     - 7,206 / 15,267
     - 3,460 / 9,965
   * - cell area with scan flops (um2)
     - 756,000 / 540,000
     - 954,739 / 1,656,912
     - 456,354 / 1,046,096
   * - macro area (um2)
     - 395,900 / 3,998,000
     - 395,908 / 4,815,961
     - 197,954 / 2,555,955
   * - core or L at 62% (um2)
     - 1,858,000 / 5,230,000
     - 2,178,463 / 10,440,117
     - 1,055,336 / 5,809,759
   * - group die (um)
     - 2,170 x 830
     - 2,396.16 x 922.32
     - 1,670.88 x 646.38
   * - top die (um)
     - 3,610 x 1,810
     - 5,118.72 x 2,562.84
     - 3,820.80 x 1,916.46
   * - least top box for the groups (um)
     - 3,617 x 1,810
     - 3,994 x 1,995
     - 2,785 x 1,443

In both cases the top's box follows from area, not from the groups, because
the top's own cells come out at 1.8 to 3 times the plan's estimate. With two
lanes a group the levels hold 110,962 cells in all (54,058 + 2 x 28,452), and
the top box lies 6% over the plan's in each direction.

With four lanes a group the SRAM pairs stood one above the other between the
west logic and u_lanes_aon. With two, the lower group leaves 526 um under the
band where the stacked pairs need 715 um, so the floorplan stage puts the
pairs side by side instead, the context pair east, next to u_lanes_aon's pin
edge.
