ci-efada0e: the whole CI with the ECO added
===========================================

The CI script (``.ci/run``, which runs ``make ci``) ran once in full on a
clean clone of commit ``efada0e`` with an empty build folder and an empty
``HOME``, on 8 threads. It passed every one of its 28 steps (22 before,
and six for the ECO: its patched sources, bench, mutants, layout, routed
checks with the frozen check, and equivalence) and took 2,499 s. It ran
beside a whole sign-off run of the top on the same machine (mutants,
gate simulation and DRC), which kept six to eight cores busy, so every
step took longer than on an idle machine: the flow took 510 s where it
took 297 s in ``ci-16fbc03``. Whether the run stays within the aim of 30
minutes on an idle machine was not measured.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time (s)
     - Note
   * - Flow of both levels to GDS
     - 510
     - beside the source checks on 4 cores
   * - Early checks of the group and top, beside the ECO on the routed top
     - 59, 163, 165
     - side by side
   * - Slack and routing checks of the group, top and ECO (with frozen)
     - 410, 1,301, 1,385
     - side by side; the longest step
   * - Scan, reset, isolation and BIST runs, clamp check
     - 3 to 19 each
     -
   * - Flat timing, beside the equivalence of group, top and ECO
     - 390, 56, 106, 127
     - side by side
   * - Benches of the top, group and ECO
     - 39, 23, 41
     - beside the flow
   * - Mutants of the top, group and ECO
     - 605, 210, 691
     - beside the flow
   * - Unit tests
     - 0 to 17 each
     - beside the flow

Before the ECO, the routed checks of the group and the top and the four
last steps ran one after the other. Running the steps that need none of
each other's results side by side is what keeps the ECO's three layout
steps off the longest chain: in ``ci-16fbc03`` that chain was flow,
early checks, routed checks, own checks and equivalence, 1,857 s in all.
