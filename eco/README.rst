Release 1.1 ECO
===============

Release 1.1 was release 1.0.1 with the counter clear of the interface page,
made as a functional ECO on release 1.0.1's routed top. Release 1.2 has the
clear in ``rtl/`` and is laid out anew, so nothing here is part of the build
or of CI. The files are kept as the record of release 1.1 and run at commit
``7dc7e84``, where they stand at the paths in the second column and ``make
qsic_eco-final`` and ``make signoff`` use them.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - File
     - Path at 7dc7e84
     - Change
   * - ``counter_clear.patch``
     - ``eco/``
     - RTL. ``qsic_axi_slave`` hands a counter write with all four strobes
       to the core clock registers as it hands a plan commit, and
       ``qsic_regs`` clears the addressed counter in the cycle in which it
       takes the write, loading that cycle's events.
   * - ``counter_tests.patch``
     - ``eco/``
     - Testbench. The case folder comes from ``+cases=DIR``, ``axi.txt``
       carries the write strobe, and read groups check that a read and a
       clear at one point of an access see each event once.
   * - ``hold_tests.patch``
     - ``eco/``
     - Testbench. The ``bist`` run also raises a BIST request in traffic
       and cuts it with ``trst_n`` before the engines start, and checks
       that the core was held and runs again.
   * - ``eco.mk``
     - ``mk/``
     - Make rules: the patched copy of the sources, its synthesis, the
       change on the routed top, views and own checks.
   * - ``eco_counter_clear.tcl``, ``eco_hold.tcl``, ``eco_steps.tcl``
     - ``flow/``
     - The layout change on release 1.0.1's ``final.odb`` and the hold
       repair at the fast and typical corners.
   * - ``eco_design.py``
     - ``scripts/``
     - Design description of the patched copy.
   * - ``qsic_eco.toml``
     - ``signoff/``
     - Sign-off configuration of the ECO, with its ``[frozen]`` table.

The three patches are applied to ``rtl/`` and ``tb/`` from release 1.2 on.
