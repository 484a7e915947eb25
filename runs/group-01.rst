group-01: first qsic_lane_group through global route
=====================================================

The first run of the real partition, from a copy of the RTL taken while the
lane was still being written, with the flow constraints
(``constraints/qsic_lane_group_flow.sdc``). It took 40 s from synthesis to
global route on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placement
     - Global route
   * - cells (synthesis)
     - 59,597
     -
   * - registers, all on scan chains
     - 7,206
     -
   * - die (um)
     - 2,396.16 x 922.32
     -
   * - cell area with repair buffers (um2)
     - 994,039
     -
   * - utilization (cells and banks over the core)
     - 64.0%
     -
   * - setup WNS / TNS at slow, ideal clock (ns)
     - +0.11 / 0
     - +0.18 / 0
   * - hold WNS at slow, ideal clock (ns)
     - -0.25
     - -0.28
   * - global route overflow
     -
     - 0 (tightest gcell 94%)

Timing is read with the constraints' 5% derates and 195 ps of setup
uncertainty, on an ideal clock. The hold misses are the SRAM inputs, whose
buffers come with the clock tree stage. Utilization rises from the 62% of the
floorplan by the timing repair of global placement (+5.1% of cell area).

The eight chains hold 899 to 901 flops, both ends of each at the south edge.
The scan enable reaches 7,207 pins through a tree whose largest fanout is 8.
The banks stand five along the north edge and three along the south edge
from the east, clear of the 326 pins in the west of the south edge.

Check
-----

``make qsic_lane_group-check`` passed every rule. To see it fail, a copy of
the placed database had one north bank flipped in place to MX (pins towards
the die edge) and ``scan_out[3]`` cut from its chain. The check then exited
with 1::

  FAIL bank_pins_face_core          8 banks: {g_lane\[0\].u_lane.g_bank\[0\].u_sram.u_macro faces the die edge}
  FAIL scan_chain_count             7 of 8 chains traced: {3 broken after 901 flops at ctx_data_q\[105\]$_DFF_PN0_}
  check_floorplan: qsic_lane_group: 2 rules failed

``signoff run --early`` on the placed DEF passed lock, sdc, constrained
and exceptions (SIGNOFF PARTIAL, as an early run always ends).

Not checked
-----------

No clock tree, hold repair, detailed route or DRC was run. The group's grid
was checked for connection only (``check_power_grid``), not for drop.
