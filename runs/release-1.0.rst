release-1.0: the whole sign-off run of the released commit
==========================================================

Release 1.0 was built and judged by one ``make signoff`` and one
``make handoff`` from a clean clone of commit ``bb21f77``, with an empty
build folder, on 8 threads. The run built the layouts ``group-10`` and
``top-35`` (their netlists are identical to those of the same names in
``runs/top-31.rst``), ran the sign-off command on the group and then on the
top, and then the project's own checks. Commits after ``bb21f77`` change
only documents and this record.

Verdicts
--------

::

   SIGNOFF PASS qsic_lane_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF PASS qsic: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``qsic_lane_group``
     - ``qsic``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold, worst over modes and corners
     - +0.380 / +0.085 ns
     - +0.276 / +0.071 ns
   * - Power at the workload (typ, func)
     - 44.9 mW
     - 214.7 mW with both groups
   * - Static IR drop
     - VDD 0.061%, VSS 0.051% (limit 0.25%)
     - VDD 0.85%, VSS 0.48%, VDD_SW 0.51% (limit 1.35%)
   * - DRC
     - clean, 862 rules
     - clean, groups and SRAMs as black boxes
   * - LVS
     - clean, 70,483 instances
     - clean, 11 of 11 items
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.6%, 95.4%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Cells at synthesis
     - 28,089
     - 61,233
   * - Gate-level runs
     - 16 of 16
     - 24 of 24

Lines from the reports::

   PASS  slack        66 of 66 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 870 s
   PASS  ir           3 of 3 items passed, 1361 s
   PASS  lvs          11 of 11 items passed, 1959 s
   PASS  rtl          7 of 7 items passed, 2016 s
   PASS  drc          3 of 3 items passed, 6270 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

IR drop of the top (the same figures as the ``--record`` run on the same
layout that wrote ``runs/signoff.csv``)::

   drop/VDD 0.847 % (at most 1.35), 10.2 mV at u_correlator.g_channel[2].u_channel.hold_i[3][2]$_DFFE_PP0P_ (1710.29, 1594.67)
   drop/VDD_SW 0.50675 % (at most 1.35), 6.08 mV at u_lanes_sw (839.76, 1649.52)
   drop/VSS 0.48025 % (at most 1.35), 5.76 mV at clkbuf_12_47__f_clk (215.404, 872.803)

The top's DRC took 6,270 s, most of it in the deck's extra rule sets, which
run on one core each. The group's markers inside its outline (three M5.d)
are not judged at the top, where the group is a black box that its own
run checks clean.

Worst setup paths of the top, slow corner
-----------------------------------------

The five worst setup endpoints of the top in ``func`` at the slow corner.
They are the same in ``func_off``. The context bus and the region's scan
inputs into the switched group set the top's slack.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slack (ns)
     - Start
     - End
   * - +0.276
     - ``u_ctx_mgr.ctx_data[86]``
     - ``u_lanes_sw``
   * - +0.301
     - ``u_ctx_mgr.ctx_data[125]``
     - ``u_lanes_sw``
   * - +0.313
     - ``scan_sw_in[1]``
     - ``u_lanes_sw``
   * - +0.320
     - ``scan_sw_in[4]``
     - ``u_lanes_sw``
   * - +0.325
     - ``scan_sw_in[0]``
     - ``u_lanes_sw``

In ``shift`` the worst is +5.303 ns, from ``u_bist_ctrl.bist_fail[0]`` to
``u_tap.status_shift[0]``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Check
     - Result
     - Figure
   * - ``make scan-sim``
     - pass
     - 24 chains, 19,013 flops
   * - ``make reset-sim``
     - pass
     - no unknown output in func, iso, off and with clocks stopped
   * - ``make iso-sim``
     - pass
     - 7,297 cycles without an unknown output, and the copy with one clamp
       open fails as it must
   * - ``make bist-sim``
     - pass
     - 2,693 cycles, and a stuck cell in each part is reported
   * - ``make iso-check``
     - pass
     - 108 clamps
   * - ``make flat-timing``
     - pass
     - setup +0.284 ns, hold +0.083 ns
   * - ``make handoff-check``
     - fails 2 of its rules
     - flat timing from the hand-off views reads fast-corner setup 1.858 ns
       against sign-off's 1.804 ns in func and func_off, 0.004 ns past the
       tolerance of 0.05 ns. LEF, Liberty, budgets, UPF and the other four
       timing cases pass.

Step times
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Both levels to GDS, timing views and the hand-off set
     - 7.5 minutes (19:36 to 19:44 UTC)
   * - Sign-off of the group
     - 26 minutes, DRC the longest check (1,574 s)
   * - Sign-off of the top
     - 140 minutes, DRC the longest check (6,270 s)
   * - Own checks, then ``make handoff``
     - about 3 minutes, and 11 s

``make signoff`` ran 2 hours 20 minutes in all (8,425 s) and ended with a
status of 2, because the hand-off read-back failed. The own checks had
also been run by hand in the same build folder while the top's DRC went on,
with the same results.

The first attempt
-----------------

A first whole run at commit ``eec229e`` built the same layouts. The group
passed every check but one::

   FAIL  record       10 of 14 items passed, 0 s
     fail power_mw: 44.871, recorded as 41.774 (within 0.835)
     fail setup_slack_ns: 0.3798, recorded as 0.12009 (within 0.129)
   SIGNOFF FAIL qsic_lane_group (not signed off): 28 passed; failed: record

``runs/signoff.csv`` still held the figures of ``group-06`` and
``top-29``, and three figures of the top's bench that the group's own bench
no longer measures. The top's run would have failed the same way and was
stopped after its antenna check. The figures were then written by the
sign-off command's ``--record`` on the same layouts (checks bench, size,
placement, routing, power, ir, slack, exceptions and constrained), the three
stale rows were taken out, and the result was committed as ``bb21f77``.

Skipped, waived or unmet
------------------------

* The hand-off read-back fails on fast-corner setup by 0.004 ns past its
  tolerance (``handoff_check`` in ``signoff/pending``). The cause was not
  looked into.
* The lock check was not applicable in the clean clone, which has no
  locked copy beside it. In the project's own checkout it passes at both
  levels.
* DRC density was not checked by the sign-off command (its note).
