RTL freeze
==========

The RTL is frozen at the commit that adds this record. The last changes
before it came from the routed design: a write bus for each group (sign-off
setup at the top), and the clamps' own enable register, set in reset (the
four-state run of the routed netlist). From here an RTL change needs a
reason from a report, a review or a failing test, and its commit names it.

Coverage of the twelve bench runs is checked in CI by the sign-off command's
coverage check, with the bar of 90% of lines and of branches. At the freeze
the group reads 98.4% of lines and 98.2% of branches.

Measured size and outline
-------------------------

The floorplan stage derives both outlines from the synthesized netlists, as
"Outlines from the first synthesis counts" describes, with every flop
counted at the size of its scan twin and 62% utilization of the L.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``qsic_lane_group``
     - ``qsic`` (own cells)
   * - Cells at synthesis
     - 28,446
     - 61,535
   * - Flops
     - 3,460
     - 12,278
   * - Cell area with scan flops (um2)
     - 455,766
     - 1,239,874
   * - Macro area (um2)
     - 197,954 (4 SRAMs)
     - 2,554,714 (8 SRAMs and both groups)
   * - Core at 62% (um2)
     - 1,054,388
     - 6,120,303, the L
   * - Die (um)
     - 1,669.92 x 646.38
     - 3,921.60 x 1,965.60, the box of the L

All levels hold 118,427 cells at synthesis (61,535 + 2 x 28,446). The top's
box follows from area: the L is 80% of a box of 3,912 x 1,956 um, the notch
takes 40% of its width and half its height, and the least box that the two
groups need is 2,783 x 1,443 um. The utilization that the sign-off command
reads on the routed group is 65.1% (cells after the clock tree, repair and ECO
over the core less the macros).

These figures come from the synthesis and floorplan logs of run ``top-28``
and ``group-06``.
