top-29: IR drop of the top's grid
==================================

The first whole sign-off run of the top (on top-28) read a static drop well
over the 0.8% that the top may take, with ideal supplies at the six, six and
four taps::

   fail drop/VDD: 1.6138 % (at most 0.8), 19.4 mV at clkbuf_8_12_0_clk (1698.79, 82.882)
   fail drop/VDD_SW: 0.94333 % (at most 0.8), 11.3 mV at u_lanes_sw (839.76, 1649.52)
   fail drop/VSS: 2.1394 % (at most 0.8), 25.7 mV at clkbuf_11_8__f_clk (2144.12, 457.077)

We binned the cells' VSS voltages in squares of 250 um. Over the top logic
they read 15 to 25 mV, and 18 mV right beside the tap at (1184, 656), so the
drop was not set by the distance to a tap. The top cells join their Metal1
rails straight to the TopMetal1 straps, through stacks of Via1 to TopVia1
that were cut to two cuts across when whole-width stacks closed Metal2 and
Metal4 under every strap. At the sign-off command's 20 ohms a cut for Via1
to Via4, each rail crossing then had about 42 ohms.

The trials were made on a copy of the layout, each judged by the sign-off
command's power and IR checks:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - VDD
     - VSS
     - VDD_SW
   * - top-28: stacks of 2 cuts, straps every 60 um
     - 1.61%
     - 2.14%
     - 0.94%
   * - stacks of 6 cuts (a run in which the groups' own power was not
       read, so VDD_SW and VSS read low)
     - 1.01%
     - 1.57%
     - passes
   * - Metal5 straps over rails of their own net, joined to them
     - not measured: the global route overflowed on 55,066 tracks
     -
     -
   * - top-29: stacks of 6 cuts, straps every 40 um, 1 um Metal5 straps
       between rails, joined to TopMetal1 only
     - 1.05%
     - 1.55%
     - 0.90%

Stacks of six cuts took the VDD drop from 1.61% to 1.01%. With the rail
stacks no longer setting it, the drop followed the distance to the taps,
because each tap fed only its own TopMetal1 strap, and neighbouring straps
met only through the rails and the macros' grids. Metal5 straps across the
TopMetal1 straps, joined to the rails below them, made the stacks into
walls across Metal2 to Metal4, and the global route overflowed everywhere.
Straps 2.4 um wide between two rails left no room for the rails' stacks
next to them, which the grid generator refused (PDN-0179). Straps 1 um
wide, centred between two rails and joined only to TopMetal1, were accepted.
With TopMetal1 straps every 60 um the gap between two context banks held
only VSS, and its VDD rails were cut off, so the straps now stand every
40 um.

In top-29 the highest drop on VDD and VSS sits at the Metal5 supply pins of
``u_lanes_aon``, and on VDD_SW at those of ``u_lanes_sw``. Each group draws
41.8 mW through the straps that cross it, and the two taps over
``u_lanes_aon`` are 920 um apart. The drop is still over the limit on every
rail, so ``qsic:ir`` stays in the open items. The next step would be
TopMetal1 straps over the groups wider than 5 um, and taps set by the load
of each area instead of evenly along the straps.

The global route of top-29 overflowed by one track before the tree and by
none behind it. Timing held: the flow's final setup slack is +0.30 ns and
hold +0.07 ns, with no router violation, and the project's own checks pass
on the new layout.
