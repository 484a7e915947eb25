top-31 to top-35: the new RTL, chain ends, hold on extracted wires
==================================================================

The RTL of commit ``45c69f4`` bounds the array reads of the context manager
and the correlator's estimator and takes out the always-0 bits of the NCO,
the mixer and the estimator and taps 0 to 4 of the start window. Both
levels were built on it from the committed flow (``group-07`` and
``top-31``), and then again with two fixes to the flow (``group-08`` and
``top-32``). Each build of both levels, with the hand-off views, took 5 to
6.5 minutes at THREADS=8.

top-31
------

The flow closed both levels (final setup +0.39 and +0.22 ns, router
violations 0), and the sign-off command's ``slack`` check passed the group,
but with 2 ps of hold. Two of the project's own checks then failed.

The reset, isolation and BIST simulations of the routed top saw
``scan_out[4]`` unknown after every reset::

   off: RESET FAIL scan_out unknown in 1026 samples from 96.900 to 6718.400 ns, bits 10000

Chain 4 ended on ``u_delay_line.selected[10]``, which the placement had put
last in its strip. That flop has a reset, which was all that the stitch
asked of a chain's last flop, but it loads the read registers of the
delay-line banks, which hold X in simulation until their row has been
written. A scan output drives its last flop's value in functional mode, so
it was unknown. The old rule held on top-30 only because its chain ends
happened to be control flops.

Flat timing missed hold by 5 ps at the fast corner, inside both groups::

   flat_timing: miss  hold    -0.005  u_lanes_aon/sym_wr_data_q[27]$_DFF_PN0_/Q -> u_lanes_aon/g_lane[1].u_lane.g_bank[1].u_sram.u_macro/A_DIN[27]

The group's own sign-off read +2 ps on the same path. The flow repairs hold
only before detailed routing, on estimated wires, with 0.1 ns in hand, and
the routed SRAM data pins lost almost all of it.

Fixes for top-32
----------------

* A chain now ends only on an input register: a flop with a reset whose
  data input is reached only by ports, tie cells and its own output (the
  composite and symbol registers, AXI registers, the isolation enable's
  register). The stitch takes the last such flop among a chain's last 200,
  and else the nearest one that no other chain ends on. A first rule, which
  followed every flop's fan-in back to the resets, took over 80 s for one
  chain and found no flop in half of the chains, because nearly every flop
  of the top is fed from a memory at some depth.
* The ECO stage now extracts the routed database with the kit's rules and
  the capacitance scaling of sign-off (1.12 slow, 0.88 fast), as the
  hand-off SPEF already did, and repairs hold there as well as setup, with
  0.04 ns in hand. The extraction is one procedure shared by the ECO and the
  hand-off SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - group-07 / top-31
     - group-08 / top-32
   * - Group sign-off setup / hold
     - +0.298 / +0.002 ns
     - +0.359 / +0.086 ns
   * - Group flow, final setup / hold
     - +0.39 / +0.02 ns
     - +0.36 / +0.09 ns
   * - Top flow, global route setup / final setup / final hold
     - +0.15 / +0.22 / +0.06 ns
     - -0.07 / +0.26 / +0.09 ns
   * - Hold buffers added by the ECO stage, group / top
     - none (no hold repair)
     - 56 / 70
   * - Flat timing, worst setup (func, slow) / hold (fast)
     - +0.027 / -0.005 ns, fails
     - +0.244 / +0.081 ns, passes
   * - Reset, isolation and BIST simulations
     - fail on ``scan_out[4]``
     - pass
   * - Scan simulation, 24 chains
     - passes
     - passes, 19,013 flops, 1,360 shift cycles

The global route of the top ended with no overflow in both builds. Its
setup at global route read worse in top-32 (-0.07 ns) because the moved
chain ends change the placement, and the clock tree stage repaired it.

top-33 to top-35
----------------

The sign-off command's ``electrical`` check failed on top-32 where top-30
had passed::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ctx_mgr.u_banks.g_bank[2].u_sram.u_macro/A_DIN[18] 0.7593 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ctx_mgr.u_banks.g_bank[1].u_sram.u_macro/A_DOUT[10] 72.66 fF (at most 64)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The first two came from the new hold buffers, whose nets the ECO stage
times on estimated wires. The third was older: ``trst_n`` is under case
analysis in the shift mode, so the placement's port buffering passes over
it, and from top-32 on the placement's repair split its net over four
buffers. The ECO stage now repairs slew and load after the hold buffers
with 20% in hand, and placement gives every input but the clocks a buffer
of its own and marks the port's net as not to be touched.

``top-33`` marked every port's net, outputs too, and its global route ended
with 11 gcell edges over capacity near the inner corner, so it stopped
before detailed routing. Limited to inputs (``top-34``), the global route
ended clean, and both levels passed ``slack`` and ``electrical``. But the
group's hold at sign-off was back at +2 ps, on a BIST address pin of an
SRAM, where the slew repair after the hold buffers had put in an inverter
pair. ``top-35`` repairs slew and load on both sides of the hold repair and
hold once more at the end, and also carries the packed pipeline arrays of
the estimator and the context manager, with which the rtl check passes
without a register exception. The group was rebuilt with each of them
(``group-09`` with top-34, ``group-10`` with top-35). The release run
rebuilt top-35 and group-10 from a clean checkout, and its netlists are
identical to these.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - top-33
     - top-34
     - top-35
   * - Top global route overflow
     - 11 gcell edges, stopped
     - 0
     - 0
   * - Group sign-off setup / hold
     - as top-32
     - +0.380 / +0.002 ns
     - +0.380 / +0.085 ns
   * - Top sign-off setup / hold
     - not routed
     - +0.313 / +0.080 ns
     - see the whole run
   * - Top electrical check
     - not routed
     - passes, 28 of 28
     - see the whole run
   * - Flat timing, worst hold (fast)
     - not routed
     - +0.005 ns
     - see below

What was not run on these layouts here: DRC, LVS, power, IR drop,
gate-level simulation, equivalence of the routed top in sign-off, and the
rtl check with the ``[[retimed]]`` entry. They are part of the whole
sign-off run that follows.
