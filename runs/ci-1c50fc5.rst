ci-1c50fc5: the whole CI with its steps regrouped
=================================================

The CI script (``.ci/run``, which runs ``make ci``) ran once in full on a
clean clone of commit ``1c50fc5`` with an empty build folder and an empty
``HOME``, on 8 threads. It passed all 28 steps in 1,526 s, within the aim
of 30 minutes. It ran beside the release run ``release-1.1``, which built
its layouts and then ran the sign-off command on the group and the own
checks of both tops, so the machine was not idle: the load average stood
between 13 and 19 on 15 cores for most of the run.

``ci-efada0e`` took 2,499 s for the same 28 steps beside a sign-off of the
top. Commit ``1c50fc5`` took repeated waiting out of the longest chain, and
dropped no step:

* the released sources and the ECO's patched copy run their benches and
  mutants in two chains of 4 cores each, instead of one chain;
* the floorplan check and the equivalence of both levels run beside the
  early checks and the ECO, as soon as the flow is done;
* the scan, reset, isolation and BIST runs, the clamp check, flat timing
  and the ECO's equivalence run beside the routed checks, instead of after
  them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time (s)
     - Note
   * - Flow of both levels to GDS
     - 320
     - beside both source chains
   * - Floorplan check, early checks of the group and top, the ECO, the
       equivalence of group and top
     - 7, 61, 161, 148, 82, 122
     - side by side
   * - Slack and routing checks of the group, top and ECO (with frozen),
       the ECO's equivalence
     - 244, 1,032, 1,045, 151
     - side by side, and the longest step
   * - Scan, reset, isolation and BIST runs, clamp check, flat timing
     - 6, 9, 13, 53, 5, 377
     - one after the other, beside the routed checks
   * - Benches, mutants and unit tests of the released sources
     - 27, 14, 609, 156, 1 to 10
     - one chain, beside the flow
   * - Patched sources, bench and mutants of the ECO
     - 7, 28, 636
     - one chain, beside the flow

The new chains count their steps as the old one did. With stand-in
``make`` and ``signoff`` commands that pass every step but two (the lane's
unit test in the chain of the released sources, and the scan run in the
chain of the own checks), the script printed ``failed steps: unit_lane
scan_sim`` and ``26 passed, 2 failed`` and exited with 1; with none failing
it printed ``28 passed, 0 failed`` and exited with 0.

The longest chain is now the flow, the early checks and the routed checks
of the top and the ECO (320 + 161 + 1,045 s). Both source chains end
within it.

On an idle machine
------------------

The same script ran again, as ``ci-91abc5d``, on a clean clone of commit
``91abc5d`` (the CI script of ``1c50fc5``, with later commits changing only
documents) with an empty build folder and an empty ``HOME``, on an idle
machine. It passed all 28 steps in 908 s. After the ECO's bench gained
two tests, ``ci-1916044`` on commit ``1916044`` passed all 28 steps in
988 s, also on an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - ``ci-1c50fc5`` (s)
     - ``ci-91abc5d`` (s)
   * - Flow of both levels to GDS
     - 320
     - 192
   * - Early checks of the top, the ECO
     - 161, 148
     - 103, 101
   * - Slack and routing checks of the top and the ECO
     - 1,032, 1,045
     - 611, 612
   * - Flat timing
     - 377
     - 272
   * - Mutants of the top and the ECO
     - 609, 636
     - 563, 581
   * - Whole run
     - 1,526
     - 908
