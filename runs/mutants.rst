Mutants of the top-level testbench
==================================

Mutants are drawn and judged by the sign-off command (check ``mutants``) on
the RTL of ``qsic``, with the twelve bench runs. Two runs were made on the
four-lane build of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``mutants-01``
     - 24 of 30 caught, 2 proved equivalent (80%)
     - passed
   * - ``mutants-02``, after the AXI row walk
     - 25 of 30 caught, 1 proved equivalent (83%)
     - passed

``mutants-01`` left a context bank address bit stuck at 0 alive, because no
run wrote two slots that differ in one address bit. The ``axi`` run now writes
and reads back the plan of slots 0 and 1, 2, 4 to 128, and ``mutants-02``
catches that mutant.

The survivors of ``mutants-02`` over all modules, and what we found when we
read them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``qsic_bist_ctrl``, ``wait_count`` bit 3 when the request falls in the
       quiet state
     - The count is loaded again before it is next read, so no output can
       change. Not proved by the tool, so it stays a survivor.
   * - ``qsic_symbol_fetch``, bit 3 of the start symbol's shift stuck at 1
     - Open. A ``window`` burst set whose first word is not the unique word,
       at four delays, did not catch it. The start window may never hold
       symbol 0 to 2 with a nonzero tap at the delays that the correlator
       gives, which we have not shown.
   * - ``qsic_ctx_announce``, bit 0 of the lane stuck at 1 in the region test
     - Lanes 0 and 1 still compare below 2, and lanes 2 and 3 above, and
       lanes 4 to 7 are dropped as a bad plan first, so no output can change.
   * - ``qsic_mbist``, the drain state's code in the enable
     - Drops ``A_BIST_EN`` early at the end of the last element. The macro's
       model reads it without complaint, so only a check of the one-cycle
       guard would see it, and the bench has none at the ports.
   * - ``qsic_iso_clamp``, save bit 38 stuck at 0
     - Doppler bits of a lane save are not written to the banks, since a save
       writes only gain and phase, so no output can change.

The bar over all modules is missed by one mutant, and ``qsic:mutants`` stands
in the open items. The symbol fetch mutant is the one that a better test
should catch.
