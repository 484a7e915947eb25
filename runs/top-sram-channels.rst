top-01 to top-03: SRAM stack congestion at the top
==================================================

The first global routes of ``qsic`` overflowed around the top's SRAM stack.
All three runs use the same RTL copy as ``group-01``, the group's abstract and
slow view from that run, and ``constraints/qsic_flow.sdc``.

Cause
-----

The eight SRAMs stand in four rows of two, in facing pairs, between the west
logic and u_lanes_aon. Metal1 to Metal4 are blocked over them, so wires from
the south pins and the delay line to the context banks, the channel and the
groups' pins can cross the stack only on Metal5 and TopMetal1, or through the
gaps beside and between the banks. In ``top-01`` the gaps were 20 um between
the two banks of a row and 60 um to u_lanes_aon, and the channel between
facing rows was 60 um. The congestion map showed the overflow as thin
columns in exactly those gaps and in the channel of the context pair::

  [INFO GRT-9010] 704 gcell edges exceed the adjusted capacity by 1069 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (2332.8, 763.2) (2361.6, 792.0) um: 123% of what detailed routing can fill

Fix
---

The channel between facing rows went to 100 um (``top-02``), which moved
little, and then the gap between the banks of a row to 60 um and the gap to
u_lanes_aon to 120 um (``top-03``). The remaining overflow lies at the mouths
of the middle gap and in the densest part of the correlator.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - Channel (um)
     - Row gap (um)
     - East gap (um)
     - Overflow (tracks / edges)
     - WNS (ns)
     - TNS (ns)
   * - ``top-01``
     - 60
     - 20
     - 60
     - 1,069 / 704
     - -1.32
     - -214
   * - ``top-02``
     - 100
     - 20
     - 60
     - 848 / 582
     - -1.80
     - -382
   * - ``top-03``
     - 100
     - 60
     - 120
     - 126 / 105
     - -1.63
     - -159

Slack is read at global route, slow corner, ideal clocks. The worst paths of
``top-03`` are not in the layout: ``iso_en`` (3.2 ns of input delay) runs
through the clamps to ``scan_sw_out`` and to the BIST result registers, and
the group's view asks 3.0 ns of setup at its ``scan_en`` pin behind 2.58 ns of
input delay. Both are for the constraints to settle. Behind them come
correlator and context manager paths that synthesis already missed by
0.69 ns.

Scan order
----------

Before these runs the chains were cut from a serpentine over the whole die,
which left chain ends up to 2 mm from the scan ports (13 buffers on one
``scan_out`` path). Cutting the flops into one strip per chain, north through
its west half and back south through its east half, puts both ends at the
south edge. At placement that took the worst slack from -2.32 to -1.64 ns and
TNS from -2,824 to -770 ns.

Not checked
-----------

Hold (-0.45 ns at the SRAM inputs), the clock tree, detailed routing, DRC and
drop analysis were not run. The supply taps are written to
``build/qsic/power_sources.toml`` but no drop figure rests on them yet.
