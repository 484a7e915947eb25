Lane count from the first synthesis
===================================

The plan sets ``LANES_PER_GROUP`` within 2 to 4 so that all levels together
come nearest 100,000 cells. We synthesized both levels at the planned 4, then
the group and the top again at 2, with the synthesis script in the repository
at the slow corner and the 6.451 ns clock. The top's count leaves out the two
groups, which it reads as a macro.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - ``LANES_PER_GROUP``
     - ``qsic_lane_group``
     - ``qsic`` own cells
     - All levels
     - Source
   * - 4
     - 59,597
     - 89,074
     - 208,268
     - synthesized
   * - 3
     - about 44,000
     - about 71,000
     - about 159,000
     - interpolated
   * - 2
     - 28,452
     - 54,163
     - 111,067
     - synthesized

Each lane came to about 13,700 cells against the estimate of 10,000, and the
correlator to about 54,600 at eight channels against 19,000. Its estimator
alone is about 17,100 and does not shrink with the lane count. At 4 lanes a
group, all levels hold about twice the cells that the plan aimed at, and 2
lanes a group comes nearest, so ``LANES_PER_GROUP`` is 2. The block then has
four lanes, lanes 2 and 3 in ``u_lanes_sw``, and 16 memories (eight symbol
banks, four context banks and four delay-line banks). The requirements accept
4 to 8 lanes. No function was added or removed for the count.

The row for 3 is interpolated from the two syntheses (13,700 cells a lane and
4,300 a correlator channel) and was not synthesized.

The synthesis logs of these runs are in the build folder only. The counts of
the top at 2 lanes a group were taken with the group as a black box, before a
view of the group existed.
