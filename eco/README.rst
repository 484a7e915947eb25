Release 1.1 patches
===================

Release 1.1 adds the counter clear of the interface page to release 1.0.1
as a functional ECO. The released sources stay as they are, so that the
flow still builds release 1.0.1's layouts. ``make qsic_eco-src`` copies
them to ``build/qsic_eco/src``, applies these patches there in order, and
writes the copy's ``axi`` and ``bist`` cases with
``model/gen_cases.py --release 1.1``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``counter_clear.patch``
     - RTL. ``qsic_axi_slave`` hands a counter write with all four strobes
       to the core clock registers as it hands a plan commit, and
       ``qsic_regs`` clears the addressed counter in the cycle in which it
       takes the write, loading that cycle's events.
   * - ``counter_tests.patch``
     - Testbench. The case folder comes from ``+cases=DIR``, ``axi.txt``
       carries the write strobe, and read groups check that a read and a
       clear at one point of an access see each event once.
   * - ``hold_tests.patch``
     - Testbench. The ``bist`` run also raises a BIST request in traffic
       and cuts it with ``trst_n`` before the engines start, and checks
       that the core was held and runs again. The reads after it are in the
       case that the model writes.

The layout change itself is ``flow/eco_counter_clear.tcl`` and
``flow/eco_hold.tcl`` on the routed top of release 1.0.1, and its sign-off
configuration is ``signoff/qsic_eco.toml``.
