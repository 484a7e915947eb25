ci-16fbc03: the whole CI on the released commit
===============================================

The CI script (``.ci/run``, which runs ``make ci``) ran once in full on a
clean clone of commit ``16fbc03`` with an empty build folder and an empty
``HOME``, on 8 threads. It passed every one of its 22 steps and took
1,857 s, a little over the aim of 30 minutes. It ran beside the top's DRC
of the release run ``release-1.0.1``, which kept one or two cores busy
throughout, so on an idle machine it may be somewhat shorter.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time (s)
     - Note
   * - Flow of both levels to GDS
     - 297
     - beside the source checks on 4 cores
   * - Early checks of the placed group and top
     - 28, 99
     -
   * - Slack and routing checks of the routed group and top
     - 162, 818
     - the top's is the longest step
   * - Flat timing across both groups
     - 281
     - needs the SPEF of both levels
   * - Scan, reset, isolation and BIST runs, clamp check
     - 5 to 22 each
     -
   * - Equivalence of the group and the top
     - 47, 74
     -
   * - Benches of the top and the group
     - 28, 15
     - beside the flow
   * - Mutants of the top and the group
     - 538, 120
     - beside the flow
   * - Unit tests
     - 0 to 13 each
     - beside the flow

The source checks overlap the flow, so the steps add up to more than the
run's time. The routed top's slack and routing checks and the flat timing
are the steps to shorten if the run must come under 30 minutes.
