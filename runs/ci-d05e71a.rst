ci-d05e71a: the whole CI from a clean clone with an empty build folder
======================================================================

``.ci/run`` ran once on a clean clone of commit ``d05e71a``, with an empty
build folder and an empty ``HOME``, on 8 threads, from 03:32 to 04:00 UTC.
It passed 35 of 35 steps and exited with 0 after 1,683 s. Nothing else
ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Steps
     - Time (s)
   * - Flows of the release and the derivative from an empty folder
     - 266, 455
   * - Slack and routing checks of the derivative's top, release top,
       derivative's group, release group
     - 961, 552, 382, 195
   * - Mutants of the derivative's top, release top, derivative's group,
       release group
     - 852, 516, 182, 112
   * - Equivalence of the derivative's top, release top, derivative's
       group, release group
     - 266, 175, 151, 93
   * - Early checks of the derivative's top, release top, derivative's
       group, release group
     - 235, 163, 98, 65
   * - Flat timing of the release top
     - 300
   * - Benches of the derivative's top, release top, derivative's group,
       release group
     - 32, 27, 14, 13
   * - Gate-level BIST, isolation, reset and scan runs of the release top,
       clamp structure
     - 55, 5, 5, 3, 5
   * - Unit tests: split resets, correlator, lane, infrastructure, control
     - 37, 8, 5, 2, 0
   * - Floorplan checks of both configurations
     - 7, 10

The last lines of the run::

   failed steps: none
   35 passed, 0 failed
