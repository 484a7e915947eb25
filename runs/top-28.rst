top-24 to top-28: symbol write bus, clamps and the ECO stage
=============================================================

These runs took both levels from the state of ``ci-5d0de31`` (top setup
-0.264 ns at sign-off) to a routed pair that meets setup and hold at
sign-off. Each step came from a report or a simulation of the routed design.

Symbol write bus (top-24)
-------------------------

The router's one write bus fed both groups, whose pin edges lie about
1.5 mm apart, so its output registers sat between them and five endpoints
into ``u_lanes_sw`` missed. Each group now has its own copy of the bus,
loaded only when that group is written, and each copy is placed at its
group. The latency is unchanged and all twelve bench runs pass. At sign-off
the bus paths were gone and three AXI register paths missed by 0.022 ns::

   fail setup/func/slow_1p08V_125C: -0.021767 ns (at least 0),
   u_axi_slave.req_addr[13]$_DFFE_PP0P_/Q to u_regs.bank_wdata_lo[14]$_DFFE_PP0P_/D;
   3 of 25569 endpoints miss, by 0.0443 ns in all

Clamps and scan chain ends (group-05, top-26 to top-27)
-------------------------------------------------------

The gate-level runs of the routed netlists (``make reset-sim``, ``iso-sim``,
``iso-check``) found four faults at the region's boundary:

- 28 of the 108 clamps, on save bits that the context manager does not
  read, had been removed by synthesis.
- All 80 remaining clamps were fed through 156 always-on buffers that
  global placement and repair had put on the region's output nets, 11 to
  1,308 um from the region.
- The clamps were open while the core was in reset, because their enable
  register was cleared by it.
- ``scan_sw_out[7]`` was unknown in functional mode, because chain 7 of the
  group ended at an SRAM read register that has no reset.

Synthesis now keeps ``u_iso_clamp``, the placement stage marks the 108
region output nets untouchable before global placement and puts each clamp
right outside its pin, the clamps take their own copy of ``iso_en`` that is
set in reset, and the chain stitcher ends a chain only on a flop with a real
reset. The first placement with the clamps at the pins overflowed 16 gcells
in one column over a context bank, where TopMetal1 was the only vertical
layer and had one track left after the router's reserve. The top now gives
all of TopMetal1 to the global router, and the next run routed with no
overflow.

ECO stage (group-06, top-28)
----------------------------

With the new chain ends the group missed at sign-off by 0.160 ns, on a BIST
compare gate that drives 0.089 pF::

   fail setup/func/slow_1p08V_125C: -0.16015 ns (at least 0),
   u_mbist.check_one[2]$_DFF_PN0_/Q to u_mbist.mismatch[1]$_DFF_PN0_/D

and the top by 0.199 ns, on an or3_1 that drives 0.235 pF into a context
bank. Repair before detailed routing had seen these wires as short. The
sign-off command's parasitics for the gate's net agreed with the flow's own
extraction (0.0888 and 0.0887 pF), so the new ``eco`` stage extracts the
routed database, repairs setup with 0.35 ns (group) or 0.3 ns (top) in hand,
legalizes and routes again only the nets whose pins changed. It resized 122
cells and rerouted 49 nets in the group, and resized 12 cells at the top,
with no router violation at either level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off figure, slow corner
     - ``ci-5d0de31``
     - ``top-24`` / ``group-05``
     - ``top-28`` / ``group-06``
   * - Top setup (ns)
     - -0.264
     - -0.022
     - +0.025
   * - Top hold (ns)
     - passes
     - +0.040
     - +0.038
   * - Group setup (ns)
     - +0.111
     - -0.160
     - +0.120
   * - Group hold (ns)
     - +0.028
     - +0.029
     - +0.029
   * - Clamps at the top, buffers before them
     - 80, 156
     - 80, not counted
     - 108, 0

The group's whole sign-off run was made on ``group-06``. The top's slack and
routing checks were run on ``top-28``, and its whole run follows.
