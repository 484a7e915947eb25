group-02, top-04 and top-05: two lanes a group
==============================================

These runs take the RTL after ``LANES_PER_GROUP`` was set to 2, with the
flow constraints of both levels. The group went from synthesis to its views
in under a minute, the top from synthesis to global route in under two.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``group-02``
     - ``top-04``
     - ``top-05``
   * - cells (synthesis)
     - 28,452
     - 54,058
     - 54,058
   * - die (um)
     - 1,670.88 x 646.38
     - 3,820.80 x 1,916.46
     - 3,820.80 x 1,916.46
   * - cell area after placement (um2)
     - 477,033
     - 1,307,368
     - 1,308,832
   * - utilization of the core (of the L at the top)
     - 63.6%
     - 66.5%
     - 66.5%
   * - setup WNS / TNS at global route (ns)
     - +0.25 / 0
     - -0.80 / -29.3
     - -0.70 / -14.0
   * - hold WNS, ideal clock (ns)
     - -0.54
     - -0.48
     - -0.47
   * - global route overflow (tracks)
     - 0
     - 7
     - 11

Cause and fix
-------------

Every failing endpoint of ``top-04`` starts at ``iso_en``. The port has an
input delay of 3.2 ns and drives the clamps in the channel, whose outputs run
on to the context manager, the BIST registers and ``scan_sw_out``. Pins are
placed in name order, so ``iso_en`` stood in the middle of the south edge,
about 1.2 mm from the clamps, and its tree took 1.8 ns::

   3.20    3.20 v input external delay
   0.41    4.51 ^ max_length33497/X (sg13g2_buf_1)
   ...
   0.12    5.91 ^ u_iso_clamp.g_bit[32].u_clamp/Y (sg13g2_nor2b_1)
   0.13    6.63 ^ _060696_/X (sg13g2_and2_1)
   0.00    6.63 ^ u_ctx_mgr.save_in_valid[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
          -0.70   slack (VIOLATED)

In ``top-05`` the pin plan puts ``iso_en`` at the east end of the south
edge, next to u_lanes_aon and under the channel. WNS went from -0.80 to
-0.70 ns and TNS from -29.3 to -14.0 ns. What is left is the clamped value
crossing the die unregistered into the context manager, and the group's
``scan_en`` pin, whose view asks 3.0 ns of setup behind 2.58 ns of input
delay. Neither can be mended in the layout alone: the first needs a channel
register behind the clamps, the second a budget for ``scan_en`` in the flow
constraints.

With two lanes a group, the SRAM pairs no longer fit one above the other
under the band (715 um needed, 526 um given), and the floorplan stage placed
them side by side (record "Outlines from the first synthesis counts").

Checks
------

``make check`` passed every rule at both levels. ``signoff run --early`` was
run on the placed DEFs of the four-lane copy: on ``qsic_lane_group`` it
passed lock, sdc, constrained and exceptions, and on ``qsic`` it passed the
same with ``-D group_views=build/qsic_lane_group/views``. It was not run
again on these two-lane layouts.

Not checked
-----------

Clock tree, hold repair, detailed routing, DRC and drop analysis were not
run. The group's timing views come from its global route, before any clock
tree.
