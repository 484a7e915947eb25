ci-24b2471: the whole CI on the working build after the correlator unit test's repair
=====================================================================================

CI on commit ``15221b1`` failed at one step: the correlator's unit test
gave the simulator a build path relative to the top of the checkout, then
started the simulation in its case folder, where that path names nothing
(``FileNotFoundError``). Commit ``b99a5d4`` takes the build folder as a
full path.

``make ci`` then ran once in full on the working build of commit
``24b2471`` (the bench's check of memory accesses in the hold), with only
run records and the README edited beside it, on 8 threads, from 03:51 to
04:17 UTC. It passed 35 of 35 steps in 1,561 s. The layouts in the build
folder were those of the working build, so the flow steps found every
stage up to date (7 and 9 s) and this run does not time a flow from an
empty folder; nothing else ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Steps
     - Time (s)
   * - Slack and routing checks of the derivative's top, release top,
       derivative's group, release group
     - 1,248, 924, 604, 265
   * - Mutants of the derivative's top, release top, derivative's group,
       release group
     - 953, 625, 226, 165
   * - Equivalence of the derivative's top, release top, derivative's
       group, release group
     - 305, 197, 162, 97
   * - Early checks of the derivative's top, release top, derivative's
       group, release group
     - 257, 175, 109, 63
   * - Flat timing of the release top
     - 147
   * - Benches of the derivative's top, release top, release group,
       derivative's group
     - 70, 50, 24, 16
   * - Gate-level BIST, isolation, reset and scan runs of the release top,
       clamp structure
     - 68, 11, 7, 5, 6
   * - Unit tests: split resets, correlator, lane, infrastructure, control
     - 38, 9, 7, 2, 1
   * - Flows and floorplan checks of both configurations
     - 7, 9, 6, 8

Not run here: ``.ci/run`` itself with an empty ``HOME`` and a clean clone
with an empty build folder.
