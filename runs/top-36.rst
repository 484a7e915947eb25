group-11 and top-36: hand-off timing, via resistance and the read registers
===========================================================================

The release run ``release-1.0`` signed off both levels, but the read-back of
the hand-off set failed two rules. Flat timing from the hand-off netlists,
SPEF and constraints read the top's fast-corner setup in ``func`` and
``func_off`` as 1.858 ns, against sign-off's 1.804 ns, which is 4 ps past
the check's tolerance of 0.05 ns. Chasing that difference found four causes
in the flow and the read-back and one weakness in the layout. All runs
below were made at THREADS=8 from the RTL of the release.

Via resistance
--------------

The worst fast path was the same in both timers (``u_bist_ctrl.core_hold``
to ``sym_ready``), but every delay on it was shorter in the flat timing.
The clock tree from ``clk`` to the launching register took 0.90 ns there
against 1.05 ns in sign-off. Sign-off's extraction script sets the cut
resistance of every via layer before it extracts (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm a cut, the technology LEF's values). The
flow's database held 2 ohm a cut for Via1 to Via4 and 0.4 and 0.22 ohm for
the top vias, the platform's estimates, which the wire settings write into
the technology when a stage sources them. Extraction takes the database's
value, so the hand-off SPEF, the group's timing views and the ECO stage's
parasitics all had a tenth of the real via resistance.

Every extraction of the flow now sets the LEF's cut resistances first
(``use_kit_cut_resistance`` in ``flow/corner_spef.tcl``, which fails when a
cut layer of the database has no value in the LEF; a copy of the LEF without
Via2's resistance was seen to stop it). With real vias the top's ECO stage
started from -0.53 ns instead of -0.07 ns and ended at +0.08 ns, and the
sign-off command's ``slack`` check read +0.038 ns.

SRAM read registers
-------------------

The new worst path was a read of context bank 0::

   5.4354    7.8320 ^ u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro/A_DOUT[28]
   0.3728    8.2048 ^ max_cap54946/X (sg13g2_buf_1)
   0.0114    8.2162 ^ u_ctx_mgr.u_banks.g_bank[0].u_sram.rdata[28]$_DFF_P_/D
   0.0378   slack (MET)

The read register had been placed on the far side of its macro, 170 um
from the data pin, and the net needed a buffer. The plan puts every read
register at its macro, because read data leaves an SRAM 5.13 ns after the
clock at the slow corner. Timing-driven placement only weighs that against
the register's other nets, and in this placement it lost. The placement
stage now moves every register that samples an SRAM's data pin right
outside that pin, after global placement, and detailed placement
legalises it there. The stage moved 250 of the top's 256 read registers and
125 of the group's 128. The others already sat behind a buffer that the
global placer's timing repair had added. The top then signed off at
+0.175 ns (``slack`` check), with the five worst paths all reads of context
bank 3 into registers at the macro, limited by the macro being clocked
0.37 ns after its registers.

Hand-off parasitics
-------------------

With the corrected views, flat timing still read the top's setup 0.043 ns
low at the slow corner and 0.066 ns low at the fast one. The hand-off SPEF
came from the layout tool's extractor and sign-off's from OpenROAD's, on
the same layout, rules and cut resistances. Over the top's 82,475 nets the
layout tool read a median of 8% more capacitance a net (mean 11%), with
3.3 million coupling entries against 2.2 million. Timed flat with
sign-off's own SPEF, the slow corner read 0.1750 ns, the sign-off figure.
The hand-off SPEF of each corner is therefore now written by OpenROAD from
the final DEF (``flow/spef.tcl``), and it equals sign-off's file apart from
its header. The layout tool's extraction still serves the ECO stage and
the timing views, where it errs on the slow side.

A first attempt also wrote the timing views from the new SPEF. The top was
then synthesized against a slightly different group model, and four
placements of it in a row ended the global route with 2 to 7 edges a track
over the adjusted capacity, at the notch's inner corner. A density screen
under the corner (100 by 150 um, then 150 by 250 um, at 40%) and a Metal3
adjustment of 0.25 only moved them. That attempt was dropped, and the views
went back to the layout tool's extraction.

Reference register of the port budgets
--------------------------------------

At the fast corner the read-back then differed only on ``sym_ready``. The
mode constraints take the port budgets from the register whose clock
arrival is nearest the mean, through sign-off's helper. Sign-off times the
top with the groups as views, so it picks among the top's registers
(``u_correlator.g_channel[1].u_channel.hold_q[3][3]`` at the fast corner).
Loaded flat, the mean takes in the groups' registers too, and the helper
picked another register, 0.066 ns earlier. Chip integration loads the
block flat, and it has no copy of sign-off's helper either.

The spef step now also reads each mode's constraints once for each corner,
on the routed level with its blocks as views and that corner alone, as
sign-off does, and writes them out with the reference register named
(``flow/mode_sdc.tcl``; nine files for the top and six for the group, named
LEVEL_MODE_CORNER.sdc). The hand-off carries them, and the read-back times
each mode and corner with its own file. Their reference registers are the
ones in sign-off's effective constraints at every corner of both levels.

The read-back's timer
---------------------

With the same netlists, SPEF and constraints, the layout tool's timer still
read ``sym_ready`` 0.060 ns below sign-off at the fast corner. It treats the
clock path of the register that an output budget counts from as an early
capture path and derates it by 5%, taking back only the common part of the
tree, while sign-off's timer takes that register's late arrival. The
read-back therefore now times the hand-off set in OpenSTA, sign-off's
timer, six sessions side by side. Two more things came out of that move.
OpenSTA adds a second ``read_spef -path`` to the first, and the old script
read every SPEF again after the constraints, which doubled the wire
capacitance inside both groups and read -1.59 ns of setup in ``u_lanes_sw``.
The script now reads the resolved constraints first and each SPEF once,
after them. OpenSTA also found the worst hold path inside ``u_lanes_sw``
4 to 6 ps lower than the group's own sign-off while it was reading the
doubled parasitics; with each file read once it equals the group's figure.

Input port buffers and antennas
-------------------------------

The first top with the read registers at their macros routed with two
antenna violations (``eco_antenna.rpt``)::

   Net: sym_data[15]
     Layer: TopMetal1   Cumulative area ratio: 438.40   Required ratio: 200.00 (VIOLATED)

``sym_data[15]`` and ``sym_last`` had their port buffers 227 and 253 um
from their pins, beyond a delay-line bank, so the port nets crossed the
macro on TopMetal1. The port nets are kept untouched, so the antenna repair
put no diode on them. The placement stage now puts each input's buffer
right inside its pin before repair. The farthest input buffer is now
14.4 um from its pin, against 344 um (``scan_sw_in[1]``) on ``top-35``.

Global route at the notch's inner corner
----------------------------------------

That layout ended its global route with 11 gcell edges one track over the
adjusted capacity, in a column at x = 2433.6 to 2440.8 um from the notch
down to ``u_lanes_aon``. The column is the VSS strap on TopMetal1 whose via
stacks reach the Metal1 rails in every row of the channel, and each stack
takes Metal3 tracks where all of the channel's routes turn west. The global
router stopped early because every such edge had free tracks.

The detailed route used to start only from a global route without any
overflow. It now starts when every edge is over the adjusted capacity by
no more tracks than the layer adjustments held back on it (at least the
smallest adjustment of the edge's direction, 10% for horizontal edges at
the top), and stops on any edge beyond that. A copy of the group with a
made-up report of an edge 6 tracks over stopped there, and one 4 over (the
group holds back 15%) passed. On ``top-36`` the router then finished with
no violation, and the sign-off command's checks of slack, electrical
limits, antennas, routing, placement, power, constraints and exceptions
passed on both levels (``--only`` runs, which also wrote
``runs/signoff.csv``). The top takes each group's power from a run of the
group's own that has checked its GDS, so the group's LVS and power checks
were run once more before the top's power was recorded (216.2 mW; 126.4 mW
without the groups). On this placement the top's setup came out at
+0.302 ns, and its five worst slow paths are reads of context banks 0 and
1 into their registers at the macros (+0.302 to +0.316 ns). Why that is
0.13 ns above the placement before is traced in the next section. The
read-back then matched every sign-off figure to the picosecond.

Setup after the input buffers
-----------------------------

The placement before the input buffers were moved signed off at +0.175 ns,
and ``top-36`` at +0.302 ns, with the same RTL and every other fix. To find
out why, that placement was built again as ``top-36-trace``: a clone of
commit ``9a9c780``, whose flow is release 1.0.1's, with the input-buffer
placement taken out of ``flow/place.tcl``, at THREADS=8. The group was
built again from its placement and the top from synthesis. The group's
earlier stages have the same inputs as in ``release-1.1-2`` and were taken
from that build. It came out as before, with the sign-off command's
``slack`` check at +0.17535 ns and the same two antenna violations
(``sym_data[15]`` at a ratio of 438.40). The worst read path of each of the
top's SRAMs was then timed in OpenSTA on the routed netlist, the OpenROAD
SPEF and the ``func`` constraints of the slow corner (``report_checks
-through`` the macro's ``A_DOUT`` pins, with the clock paths expanded), on
``top-36-trace`` and on ``top-36`` as the release run ``release-1.1-2``
built it. Every slack equals the sign-off command's to the picosecond.

A read path has about 0.5 ns to spare after the macro's clock-to-output
(5.43 to 5.46 ns), the register's setup time (0.32 ns) and the clock
uncertainty, and the clock takes part of it. The macro and the register are
the same in both layouts. Below, the clock's share is the late arrival at
the macro's ``A_CLK`` less the early arrival at the register's clock pin,
less the pessimism that the shared clock path gives back. The shared levels
are the clock buffers that both paths pass before they part, in a tree of 7
to 15 levels.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - SRAM
     - ``top-36-trace``: slack (ns), shared levels, clock's share (ns)
     - ``top-36``: slack (ns), shared levels, clock's share (ns)
   * - context bank 0
     - +0.438, 13, 0.064
     - +0.302, 8, 0.199
   * - context bank 1
     - +0.182, 5, 0.310
     - +0.312, 13, 0.035
   * - context bank 2
     - +0.460, 13, 0.032
     - +0.444, 12, 0.061
   * - context bank 3
     - +0.175, 5, 0.321
     - +0.404, 12, 0.082
   * - delay-line bank 0
     - +0.490, 12, 0.018
     - +0.397, 10, 0.096
   * - delay-line bank 1
     - +0.455, 11, 0.051
     - +0.442, 13, 0.061
   * - delay-line bank 2
     - +0.488, 12, 0.022
     - +0.375, 11, 0.122
   * - delay-line bank 3
     - +0.477, 11, 0.030
     - +0.423, 11, 0.075

The slack of each SRAM's reads mostly follows its shared levels (the worst
read of context bank 1 on ``top-36`` also passes two inverters of the
repair). On ``top-36-trace`` context banks 1 and 3 part from their read
registers after the fifth level, so that about 1.8 ns of each clock path is
not shared. The 5% derates act on that part in opposite directions, and the
nominal skew there is 0.14 ns, so the clock takes 0.32 ns. On ``top-36``
the worst bank shares eight levels and its nominal skew is 0.06 ns, so the
clock takes 0.20 ns. The top's worst path gained 0.127 ns, of which
0.122 ns is the clock and 0.005 ns the macro and the register::

   top-36-trace  2.4761 ^ u_ctx_mgr.u_banks.g_bank[3].u_sram.u_macro/A_CLK
                 8.5594 ^ u_ctx_mgr.u_banks.g_bank[3].u_sram.rdata[0]$_DFF_P_/CLK
                 0.0470   clock reconvergence pessimism
                 0.1753   slack (MET)
   top-36        2.5808 ^ u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro/A_CLK
                 8.7285 ^ u_ctx_mgr.u_banks.g_bank[0].u_sram.rdata[0]$_DFF_P_/CLK
                 0.1043   clock reconvergence pessimism
                 0.3020   slack (MET)

The clock tree is built from the sinks' locations, and the input buffers
at their pins changed the placement and with it where the tree's branches
part. The gain therefore does not come from the input buffers as such.
With this tree the top's worst setup can move by about 0.13 ns from one
placement to the next, and the SRAM that sets it changes with it. A tree
that keeps each SRAM's clock pin and its read registers together down to
the last levels would hold the clock's share near the 0.02 to 0.06 ns of
the banks that share 11 to 13 levels here. It was not tried, because the
flow of the release is frozen.

Result
------

The figures are the sign-off command's, from ``--only`` runs on the layouts
that this flow builds, and from the read-back on them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``group-10`` / ``top-35``
     - ``group-11`` / ``top-36``
   * - Group setup / hold (ns)
     - +0.380 / +0.085
     - +0.375 / +0.096
   * - Top setup / hold (ns)
     - +0.276 / +0.071
     - +0.302 / +0.082
   * - Read-back, fast-corner setup against sign-off (ns)
     - 1.858 / 1.804, failed
     - 1.794 / 1.794
   * - Read-back rules
     - 21 of 23
     - 23 of 23
   * - Input buffer farthest from its pin
     - 344 um
     - 14.4 um
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The release run that rebuilds and judges these layouts in full is
``release-1.0.1``.
