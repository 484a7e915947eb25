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

Eight-lane derivative
---------------------

The derivative ``qsic8`` keeps the floorplan of release 1.3: the same L with
the notch in the north-east, ``u_lanes_sw`` in the north-west,
``u_lanes_aon`` mirrored under the notch, and the top logic in the west of
the lower strip and in the band, with its eight SRAMs in facing rows. The
sizes, the group's banks and pins and the top's grid change. The sizes come
from the rule that sized the four-lane block at RTL freeze (run record
"Outlines from the first synthesis counts", section Rule), applied to the
derivative's first synthesis of 56,004 group cells and 98,558 top cells. The
floorplan stage prints the rule's outline for the netlist it reads beside
the fixed die, so we can see when a later netlist moves away from it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``qsic_lane_group``
     - ``qsic``
   * - Cells with scan flops (um2)
     - 880,699
     - 1,961,903 of own cells
   * - Macros (um2)
     - 395,908, the eight symbol banks
     - 4,570,472, the eight SRAMs and both groups
   * - Core at 62% (um2)
     - 2,059,043
     - 10,536,090, the L
   * - Die (um)
     - 2,329.92 x 895.86
     - 5,142.24 x 2,574.18, the box of the L

For the group we add the two areas and divide by 0.62. The core keeps the
height over width of the plan's first estimate (0.83 / 2.17), and the width is
rounded up to whole sites and the height to whole rows before the margins are
added. For the top the macro area counts both groups at the full outline
above. The L is 80% of a box twice as wide as tall, and as in release 1.3 the
box follows from area, since it is larger than the least box that the two
groups need above each other with their channel. Both dies are fixed numbers
in the derivative's layout settings (run record ``qsic8-outline``).

Lane columns
~~~~~~~~~~~~

In release 1.3 the group's banks stand in a row along the north edge, and any
that do not fit stand along the south edge. The derivative's group stands each
lane's bank pair in a column along the north edge instead, both banks with
their pins down, so that each lane's logic sits under its own pair. The
columns are spread evenly across the core. The upper bank's pins leave through
the gap between the two rows of banks, and its wires come down to the logic
through the gaps beside the columns, past the lower bank.

The two rows stand 100 um apart. At 60 um the global route ran over the real
tracks at the gap's mouths by two tracks a gcell, and at 90 um by one. The gap
keeps its cells at full density: the placer takes a density blockage as a
hard one, and the upper banks' read registers must stand right at their pins
in the gap. Upright tracks are the scarce ones beside the columns, so the
group keeps less of Metal2 in hand for the router than release 1.3's group
does (0.45 against 0.65).

Group pins
~~~~~~~~~~

The group macro is mirrored top to bottom in ``u_lanes_aon``, so east stays
east in both instances, and the combiner sits at the notch's inner corner.
Pins near the group's east end would be about 0.7 mm from the combiner in
``u_lanes_sw`` and 2 mm in ``u_lanes_aon``. The partial sum (``sum_i``,
``sum_q``) and the feedback (``fb_i``, ``fb_q``) therefore start at 1,640 um
from the group's west end on its pin edge, where both instances reach the
combiner over about the same length. Both routes then carry the same register
stages (specification, group pipeline). The other pins stay in the west of the
pin edge from 40 um, as in release 1.3, facing the top logic.

Top grid
~~~~~~~~

The derivative draws about 1.7 times the current of release 1.1's layout
through the same tap counts, so the TopMetal1 trunks are 27 um wide against
16 um. The straps grow only from 5 um to 6.5 um, about 1.3 times. Over
``u_lanes_sw`` the ``VDD_SW`` and VSS straps stand 10 um apart centre to
centre, and at 6.8 um and wider the grid generator left ``VDD_SW`` without a
strap. At 6.5 um the two stay 3.5 um apart.

Each group again has one tap of each of its nets at its centre, reaching
across it, and the four ``VDD_SW`` taps share one trunk over the middle of
``u_lanes_sw``. The other taps stand at the load centres of the top's own
cells in the placed derivative ``qsic8-top-02``, with the cells weighted by
area, in five areas for VDD and four for VSS (``scripts/load_centres.py``). In
the south-west the VDD and VSS centres fell 9 um apart, so the VDD tap moved
down and the VSS tap up by about 40 um. A trunk cuts the other net's straps
and Metal5 stripes short of itself, and a trunk edge that falls inside a
1 um Metal5 stripe leaves a sliver of it cut off, which the grid check
rejects, so one tap stands a micron off its centre.

Top channel and corner
~~~~~~~~~~~~~~~~~~~~~~

The top's own cells fill about a third of the area that the groups and SRAMs
leave, so the placer spreads them wherever there is room. In the first placed
derivative it spread the correlator into the channel under the notch as far as
1.3 mm east of the inner corner, and the channel's global route overflowed on
its whole width. From 500 um east of the corner the channel now keeps no cells
but in a strip 80 um deep over ``u_lanes_aon``'s pin edge, which carries the
group's partial sum to the combiner. A strip of 160 um took a correlator
channel strung out along it for 1.4 mm, whose accumulators missed setup, and
a pocket of 150 um left the corner's global route over the real tracks, so
the pocket of 500 um holds about the cells that the wide strip held, close
together (run record ``release-1.3``). North-west of the corner a keep-out of
100 x 400 um runs up the notch's west edge, because the wires between the
channel and the strip east of ``u_lanes_sw`` turn round the corner there.
The residual pins stand 60 um clear of the corner, the SRAMs of a row 80 um
apart, and Metal2 and Metal3 are held back 0.3 (run record
``qsic8-placement``). The derivative's clock tree takes no buffer weaker
than ``sg13g2_buf_4``, since a branch of a ``sg13g2_buf_1`` once delayed a
context bank's clock 0.45 ns behind its read registers'.

The drop budget is split anew, because the top carries both groups' current
from the taps. Of the 1.6% at the workload's own power the group takes
0.15% and the top 1.45% (design review, section Eight-lane derivative).
