Quitman-SIC integration notes
=============================

Quitman-SIC is a single synchronous block on the 155 MHz core clock, with an
AXI4-Lite slave on the half-rate clock and a test access port on its own
clock. It contains two copies of the hardened partition ``qsic_lane_group``.
The upper one (``u_lanes_sw``) sits on the switched rail ``VDD_SW``, and every
one of its outputs passes a clamp in always-on logic before it reaches the
rest of the block. The ports and their functions are specified in the
interface page and the behaviour in the specification.

Releases
--------

These notes describe release 1.3. Release 1.1 was release 1.0.1 with one
functional change, the counter clear (interface page, counter clear), made
as an ECO on release 1.0.1's routed top. Release 1.2 had the counter clear
in its RTL, sampled every reset pin and was laid out anew on the same fixed
die. Release 1.3 mends the AXI port around both resets and is laid out
anew. For chip integration it differs from release 1.2 in these points:

* The core reset asserts at the fifth ``clk`` edge after ``rst_n`` falls
  and is released at the third after it rises (release 1.2: the second and
  the second), so the core runs on for four edges after ``rst_n`` falls and
  leaves reset one edge later (section Resets below).
* The AXI ready outputs fall at the first ``axi_clk`` edge after the
  sampled ``rst_n`` falls, ahead of the core reset, so the slave takes no
  transfer while the core is in reset (interface page, AXI behaviour).
* The AXI ready and valid outputs go to 0 as soon as ``axi_rst_n`` falls.
* ``region_ready`` rises four cycles after ``iso_en`` falls, and ``clk``
  must run for five cycles with ``rst_n`` low before ``VDD_SW`` is first
  turned off.
* Every view of the hand-off set comes from the new layout.

The eight-lane derivative ``qsic8`` is built from the same sources with
``LANES_PER_GROUP`` = 4 and is not a release.

Figures below that come from a layout name its run, since they change with
each layout. Apart from the sign-off verdict under "Open items and known
weaknesses", they come from earlier layouts: ``top-36`` and ``group-11`` are
release 1.0.1's layouts, which release 1.1 kept for the group and as the
start of its ECO, and ``eco-1`` is release 1.1's ECO layout of the top.
Release 1.3's own figures are in the README.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``. The
top's GDS holds the group's layout, and the top's netlist instantiates the
group by name, so the group's netlist and SPEF are needed for simulation
and flat timing, and its abstract and models for a hierarchical flow.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``qsic/qsic.lef``
     - Abstract of the top: outline, pins, supply straps, obstructions
   * - ``qsic/qsic.gds``
     - Layout of the top with the group's layout inside
   * - ``qsic/qsic_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - ``qsic/qsic.v``
     - Routed, scan-inserted netlist of the top, with ``qsic_lane_group``
       as a module of its own
   * - ``qsic/qsic_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the top's wires, extracted as sign-off extracts them
   * - ``qsic/qsic.upf``
     - Power intent: domains, supplies, power states, isolation
   * - ``qsic/qsic_flow.sdc``
     - The layout's own constraints, written out flat
   * - ``qsic_lane_group/*``
     - The same views of the group (no UPF)
   * - ``qsic/qsic_func_slow.sdc`` and the rest, one for each mode
       (``func``, ``func_off``, ``shift``) and corner (``slow``, ``typ``,
       ``fast``)
     - Constraints of one mode at one corner, self-contained. The port
       budgets count from the clock arrival at one named register, the one
       whose arrival is nearest the mean over the top's registers at that
       corner. These are the files to time the block with.
   * - ``constraints/qsic_func.sdc``, ``qsic_func_off.sdc``,
       ``qsic_shift.sdc``
     - Source constraints of the three modes, from which the files above
       are written. They source each other by the path ``constraints/``
       and find the reference register through the sign-off command's SDC
       procedures (``at_mean_arrival``). Loaded flat, they find another
       register among the groups' ones, up to 0.07 ns away, so they serve
       only where the group is a macro.

The SPEF of a group is read once for each copy (``read_spef -path
u_lanes_aon`` and ``-path u_lanes_sw``) after the two netlists are linked
and the constraints are read. Each file must be read only once: OpenSTA
adds a second read under ``-path`` to the first, which doubled the groups'
wire capacitance in a trial.

``make handoff-check`` reads the set back as chip integration gets it and
fails on a view that is missing or disagrees. It runs at the end of
``make signoff`` and takes the folder as ``HANDOFF=`` (default
``build/handoff``), the sign-off output of the top as ``SIGNOFF_DIR=`` and
the routed top as ``LAYOUT_DIR=``. Its rules are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - Abstract
     - The size is the fixed die, the notch is obstructed on Metal1 to
       TopMetal1, TopMetal2 holds no shape, every port of the netlist is a
       pin on its edge (``cmp_*`` west, ``res_*`` on the notch's south edge,
       the rest south), and ``VDD``, ``VSS`` and ``VDD_SW`` are pins that
       reach every feed point of the sign-off configuration within one strap
       width.
   * - Timing models
     - Every port has its arcs at every corner, on the right clock. At the
       slow corner each input's setup and each output's delay, plus the
       port's budget, fit the period of its clock (see the port budgets
       below). Ports without arcs or budgets are listed with their reason
       in the check itself.
   * - Power intent
     - Both domains on their supplies, ``VDD_SW`` switchable, one isolation
       strategy that clamps every region output to 0 on ``iso_en`` high
       with ``sg13g2_nor2b_1`` on ``VDD``. The clamp check of the routed
       layout, run with this UPF, must pass and find as many clamps as the
       group has outputs.
   * - Timing
     - Both netlists, both SPEF and the constraints of the mode and corner
       from the hand-off folder, timed flat in OpenSTA at the slow and fast
       corner in each mode. Worst setup and hold slack must come within
       0.05 ns of the worse of the sign-off command's figures for the top
       and for the group, because flat timing also sees the paths inside
       the groups.

On ``top-29`` four rules failed: TopMetal2 was obstructed with the notch,
the region's VSS straps were no pins, and the hand-off SPEF carried the
nominal wires at both corners. On ``top-35`` only the fast-corner timing of
func and func_off failed, 0.004 ns past the tolerance. Its causes were the
database's estimated via resistance, the layout tool's extractor and timer,
and the reference register that the mode files find anew when loaded flat
(``runs/top-36.rst``). On ``top-36`` every rule passes, and the timing
matches sign-off to the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Rule
     - Result
     - Figure on ``top-36``
   * - Outline and notch
     - pass
     - 3921.6 x 1965.6 um, notch from (2352.96, 982.80) obstructed on
       Metal1 to TopMetal1
   * - TopMetal2 free
     - pass
     - no shape
   * - Pins on their edges
     - pass
     - 24 west, 236 south, 25 on the notch's south edge, 285 in all
   * - Feed points
     - pass
     - 6 of 6 ``VDD``, 6 of 6 ``VSS`` and 4 of 4 ``VDD_SW`` on a pin
   * - Arcs, three corners
     - pass
     - 285 pins, same arcs at every corner
   * - Budgets, slow corner
     - pass
     - 38 port buses within their clock's period
   * - Power intent
     - pass
     - 108 clamps on 108 region outputs, all hold 0
   * - Timing, func and func_off
     - pass
     - slow setup +0.302 ns and hold +0.239 ns, fast setup +1.794 ns and
       hold +0.082 ns, each equal to sign-off's
   * - Timing, shift
     - pass
     - slow setup +5.264 ns, fast setup +5.993 ns, hold as above, each
       equal to sign-off's

Outline and pins
----------------

The block is an L in a box of 3921.6 x 1965.6 um. The notch in the
north-east, 40% of the width and half the height, starts at x = 2352.96 um
and y = 982.80 um and is kept free of cells, wires and supply. The block
routes on Metal1 to TopMetal1, and TopMetal2 belongs to the chip. Supply
comes in on upright TopMetal1 straps, 5 um wide at a pitch of 40 um.

Every signal pin is a 0.2 x 1 um shape on one of Metal2 to Metal5, at
least 4.6 um from the next. The composite enters on the west edge, the
residual leaves on the south edge of the notch next to its inner corner, and every other port is
on the south edge, with ``iso_en`` at its east end nearest the clamps. The
table is generated from the abstract by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py build/handoff/qsic/qsic.lef``), from
``top-36``, whose pins are those of ``top-35``, and is generated again
whenever the pins move.

.. list-table::
   :header-rows: 1
   :widths: 26 8 20 18 28

   * - Port
     - Dir
     - Edge
     - Layers
     - Centre (um), bit 0 first
   * - ``cmp_i[11:0]``
     - input
     - west
     - Metal3, Metal5
     - y 165.06 to 217.56
   * - ``cmp_q[11:0]``
     - input
     - west
     - Metal3, Metal5
     - y 222.60 to 275.52
   * - ``axi_clk``
     - input
     - south
     - Metal2
     - x 44.64
   * - ``axi_rst_n``
     - input
     - south
     - Metal4
     - x 53.76
   * - ``clk``
     - input
     - south
     - Metal2
     - x 62.88
   * - ``rst_n``
     - input
     - south
     - Metal4
     - x 72.48
   * - ``s_axi_araddr[15:0]``
     - input
     - south
     - Metal2, Metal4
     - x 81.60 to 219.84
   * - ``s_axi_arready``
     - output
     - south
     - Metal2
     - x 228.96
   * - ``s_axi_arvalid``
     - input
     - south
     - Metal4
     - x 238.08
   * - ``s_axi_awaddr[15:0]``
     - input
     - south
     - Metal2, Metal4
     - x 247.68 to 385.92
   * - ``s_axi_awready``
     - output
     - south
     - Metal2
     - x 395.04
   * - ``s_axi_awvalid``
     - input
     - south
     - Metal4
     - x 404.16
   * - ``s_axi_bready``
     - input
     - south
     - Metal2
     - x 413.28
   * - ``s_axi_bresp[1:0]``
     - output
     - south
     - Metal2, Metal4
     - x 422.88 to 432.00
   * - ``s_axi_bvalid``
     - output
     - south
     - Metal4
     - x 441.12
   * - ``s_axi_rdata[31:0]``
     - output
     - south
     - Metal2, Metal4
     - x 450.24 to 736.32
   * - ``s_axi_rready``
     - input
     - south
     - Metal2
     - x 745.44
   * - ``s_axi_rresp[1:0]``
     - output
     - south
     - Metal2, Metal4
     - x 754.56 to 763.68
   * - ``s_axi_rvalid``
     - output
     - south
     - Metal4
     - x 773.28
   * - ``s_axi_wdata[31:0]``
     - input
     - south
     - Metal2, Metal4
     - x 782.40 to 1068.00
   * - ``s_axi_wready``
     - output
     - south
     - Metal2
     - x 1077.12
   * - ``s_axi_wstrb[3:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1086.72 to 1114.08
   * - ``s_axi_wvalid``
     - input
     - south
     - Metal4
     - x 1123.68
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 1132.80
   * - ``scan_in[15:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1141.92 to 1280.16
   * - ``scan_out[15:0]``
     - output
     - south
     - Metal2, Metal4
     - x 1289.28 to 1427.52
   * - ``scan_sw_in[7:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1437.12 to 1501.44
   * - ``scan_sw_out[7:0]``
     - output
     - south
     - Metal2, Metal4
     - x 1510.56 to 1575.36
   * - ``slot_id[7:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1584.48 to 1648.80
   * - ``slot_start``
     - input
     - south
     - Metal4
     - x 1658.40
   * - ``slot_time[9:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1667.52 to 1750.56
   * - ``sym_data[31:0]``
     - input
     - south
     - Metal2, Metal4
     - x 1759.68 to 2045.28
   * - ``sym_last``
     - input
     - south
     - Metal2
     - x 2054.88
   * - ``sym_ready``
     - output
     - south
     - Metal4
     - x 2064.00
   * - ``sym_slot[7:0]``
     - input
     - south
     - Metal2, Metal4
     - x 2073.12 to 2137.92
   * - ``sym_valid``
     - input
     - south
     - Metal2
     - x 2147.04
   * - ``tck``
     - input
     - south
     - Metal4
     - x 2156.16
   * - ``tdi``
     - input
     - south
     - Metal2
     - x 2165.28
   * - ``tdo``
     - output
     - south
     - Metal4
     - x 2174.40
   * - ``test_mode``
     - input
     - south
     - Metal2
     - x 2184.00
   * - ``tms``
     - input
     - south
     - Metal4
     - x 2193.12
   * - ``trst_n``
     - input
     - south
     - Metal2
     - x 2202.24
   * - ``iso_en``
     - input
     - south
     - Metal2
     - x 2221.92
   * - ``res_i[11:0]``
     - output
     - notch, y = 982.80
     - Metal2, Metal4
     - x 2375.52 to 2428.32
   * - ``res_q[11:0]``
     - output
     - notch, y = 982.80
     - Metal2, Metal4
     - x 2433.12 to 2485.92
   * - ``res_valid``
     - output
     - notch, y = 982.80
     - Metal2
     - x 2490.72

Supplies and feed points
------------------------

``VDD`` feeds the top logic and ``u_lanes_aon``, ``VDD_SW`` feeds
``u_lanes_sw`` alone, and ``VSS`` is common to both. All three are 1.2 V
nominal. Each is a pin on its TopMetal1 straps and trunks (``VDD`` 197,
``VSS`` 336, ``VDD_SW`` 85 shapes, the region's VSS included). The chip must connect every strap, and at
least the feed points below, which the sign-off command's static drop
analysis takes as ideal supplies. ``VDD_SW`` is switched outside the block,
which holds no power switch.

The currents come from that analysis at the workload's power of 216.2 mW
(corner typ, mode func, each group at the 44.9 mW of its own workload), in
run ``top-36``, and the fourth column scales them to 1.25 times the
workload. The analysis is linear, so the currents scale with the power. The
table is generated by ``scripts/feed_points.py``
(``python3 scripts/feed_points.py build/signoff/qsic``), which reads the
feed points of the sign-off configuration and the branch currents of a
sign-off run. Each feed point sits on a TopMetal1 trunk 16 um wide, and the
floorplan and power page explains where and why.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - Net
     - Feed point (um)
     - Workload (mA)
     - 1.25 x workload (mA)
     - Share of the net
   * - ``VDD``
     - TopMetal1 (3081.84, 346.97)
     - 36.6
     - 45.8
     - 26%
   * - ``VDD``
     - TopMetal1 (384.00, 813.00)
     - 24.9
     - 31.1
     - 17%
   * - ``VDD``
     - TopMetal1 (1034.00, 681.00)
     - 29.4
     - 36.7
     - 21%
   * - ``VDD``
     - TopMetal1 (1810.00, 562.00)
     - 31.8
     - 39.8
     - 22%
   * - ``VDD``
     - TopMetal1 (2014.00, 1850.00)
     - 7.8
     - 9.8
     - 5%
   * - ``VDD``
     - TopMetal1 (2765.00, 846.00)
     - 12.2
     - 15.3
     - 9%
   * - ``VDD`` total
     - 6 points, 171.0 mW at 1.2 V
     - 142.7
     - 178.4
     - 100%
   * - ``VSS``
     - TopMetal1 (3081.84, 306.97)
     - 40.2
     - 50.3
     - 22%
   * - ``VSS``
     - TopMetal1 (839.76, 1618.63)
     - 52.5
     - 65.6
     - 29%
   * - ``VSS``
     - TopMetal1 (467.00, 753.00)
     - 24.3
     - 30.4
     - 13%
   * - ``VSS``
     - TopMetal1 (1282.00, 589.00)
     - 25.5
     - 31.8
     - 14%
   * - ``VSS``
     - TopMetal1 (1906.00, 1600.00)
     - 24.6
     - 30.7
     - 14%
   * - ``VSS``
     - TopMetal1 (2536.00, 759.00)
     - 13.1
     - 16.4
     - 7%
   * - ``VSS`` total
     - 6 points, 216.0 mW at 1.2 V
     - 180.1
     - 225.2
     - 100%
   * - ``VDD_SW``
     - TopMetal1 (234.80, 1658.63)
     - 1.6
     - 2.0
     - 4%
   * - ``VDD_SW``
     - TopMetal1 (634.80, 1658.63)
     - 16.9
     - 21.1
     - 45%
   * - ``VDD_SW``
     - TopMetal1 (1034.80, 1658.63)
     - 18.6
     - 23.3
     - 50%
   * - ``VDD_SW``
     - TopMetal1 (1434.80, 1658.63)
     - 0.3
     - 0.4
     - 1%
   * - ``VDD_SW`` total
     - 4 points, 44.9 mW at 1.2 V
     - 37.4
     - 46.8
     - 100%

The analysis takes each group's power at the group pin nearest its centre,
so the taps at the group centres carry most of it and the outer VDD_SW taps
almost nothing. In silicon a group draws its current over all of its pins,
and the outer taps share the load.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Frequency
     - Insertion delay, slow / fast (``top-36``, release 1.0.1)
     - Notes
   * - ``clk``
     - 155 MHz
     - 2.41 / 1.10 ns
     - Core clock. Every core port is registered on it.
   * - ``axi_clk``
     - 77.5 MHz
     - 0.72 / 0.34 ns
     - ``clk`` divided by two. Paths between the two are timed as
       synchronous.
   * - ``tck``
     - up to 25 MHz
     - 0.38 / 0.17 ns
     - Asynchronous to both. The test access port is the only logic on
       it, and its two crossings into and out of the core are two-flop
       synchronizers (``u_bist_ctrl.u_sync_bist_req`` and
       ``u_tap.u_sync_bist_done``).

The chip's clock controller divides ``clk`` by two and must deliver the
rising edges of ``clk`` and ``axi_clk`` together at the block's two pins.
The constraints define ``axi_clk`` as a generated clock at its own pin with
no source latency, so any skew between the two pins comes out of the clock
uncertainty (0.195 ns for setup and 0.05 ns for hold on every clock).

The two trees inside the block differ by 1.7 ns at the slow corner on
``top-36``. The
block's own timing covers that difference, so the chip must not balance
the two pins against each other.

The insertion delay is the mean clock arrival at the block's registers.
The port budgets below count from it, so the chip's registers on a clock
should be clocked that much after the block's pin of the same clock, which
is what a tree does that balances the pin with the model's clock tree path
arcs. The timing models give every arc from the clock pin, with the
insertion delay included.

``tdo`` is launched by a register on the falling edge of ``tck``, as
IEEE 1149.1 asks, so the tester samples it on the next rising edge. Its
output delay is therefore taken against half a ``tck`` period. The
instruction register and the BIST request are update registers and also
change on the falling edge. The TAP registers are not on the scan chains,
because the tester reaches memory BIST through the TAP in its own ``tck``
domain, and several of them work on the falling edge, which a chain of
rising-edge flops would need lockup latches to take.

In scan shift the tester drives ``clk``, ``axi_clk`` and ``tck`` at 25 MHz
with the same waveform, holds ``scan_en`` and ``test_mode`` high and
``iso_en`` low.

Resets
------

``rst_n`` and ``axi_rst_n`` are sampled by two-flop reset synchronizers on
their own clocks. The core reset asserts at the fifth rising edge of
``clk`` after ``rst_n`` falls and is released at the third after it rises,
and the AXI reset asserts and is released at the second rising edge of
``axi_clk`` after ``axi_rst_n`` changes (specification, resets). The AXI
ready and valid outputs go to 0 as soon as ``axi_rst_n`` falls. The cycle after the core's release is cycle 0 of the core time
base, and the first valid residual leaves in cycle 1032. ``trst_n`` clears
the test access port at once. The reset pins are constrained to reach the
flops that take them within one core period (6.451 ns), with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Core and both groups. The context banks keep their contents and
       take no access after the ``clk`` edge at which the core reset
       asserts.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - The AXI slave alone, through ``u_axi_slave.u_axi_rst_sync``, and
       its ready and valid outputs at once through
       ``u_axi_slave.u_port_rst_sync``.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - The test access port, with the BIST request. The hold ends at the
       third ``clk`` edge after ``trst_n`` falls, or at the twelfth if the
       engines are running, once they have left BIST mode. The host holds
       ``tms`` high while it releases ``trst_n``.
   * - region
     - ``clk``
     - 8 ``clk`` cycles of ``iso_en``
     - ``u_lanes_sw``, see the power sequence below.

Three synchronizers sample ``rst_n``:
``u_core_rst_sync`` for the core, ``u_group_rst_sync`` at the pins of
``u_lanes_aon``, since the core's lies a die's width away, and
``u_region_rst_sync`` for the switched region. They act on the same edge,
or one edge apart when ``rst_n`` changes within about 0.2 ns of an edge,
since each samples the pin on its own. A slot announced in cycle 0 for a
switched lane is then dropped, since ``region_ready`` is not yet high. The
registered copy of
``iso_en`` clears the region's synchronizer at once, and its output is both
the reset of ``u_lanes_sw`` and the status ``region_ready``. In test mode
every reset synchronizer passes its reset pin through one multiplexer cell
of the kit, so the reset pins control every flop during scan. In functional
mode that cell keeps the pin off the reset net. ``rst_n`` reaches no flop
but the first of each synchronizer, and ``axi_rst_n`` also clears both
flops of ``u_axi_slave.u_port_rst_sync``, which clear the AXI ready and
valid outputs and nothing else.

Port budgets
------------

The chip takes the budget below outside the block, counted from the mean
clock arrival at the block's registers. The block keeps the rest of the
period less 0.195 ns of uncertainty. The margin is what the slow timing
model of release 1.0.1's ``top-36`` leaves after its own setup or delay and
the budget, with 0.1 ns slews and a 10 fF load, for the worst bit of each
group.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Ports
     - Clock
     - func and func_off (ns)
     - shift (ns)
     - Margin, slow (ns)
     - Edge
   * - ``cmp_i``, ``cmp_q``
     - ``clk``
     - 2.6 in
     - 16 in
     - 2.445
     - west
   * - ``res_i``, ``res_q``, ``res_valid``
     - ``clk``
     - 2.3 out
     - 16 out
     - 1.418
     - notch
   * - ``sym_data``, ``sym_slot``, ``sym_last``, ``sym_valid``,
       ``slot_start``, ``slot_id``, ``slot_time``
     - ``clk``
     - 3.5 in
     - 16 in
     - 0.599
     - south
   * - ``sym_ready``
     - ``clk``
     - 3.5 out
     - 16 out
     - 0.121
     - south
   * - ``iso_en``
     - ``clk``
     - 3.2 in (func), held at 1 (func_off)
     - held at 0
     - 1.311
     - south
   * - ``scan_in``, ``scan_sw_in``
     - ``clk`` or ``axi_clk``
     - 2.58 in
     - 16 in
     - 0.821
     - south
   * - ``scan_out``, ``scan_sw_out``
     - ``clk`` or ``axi_clk``
     - 2.58 out
     - 16 out
     - 0.727
     - south
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 6.45 in
     - 16 in
     - 4.540
     - south
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 6.45 out
     - 16 out
     - 5.226
     - south
   * - ``tms``, ``tdi``
     - ``tck``
     - 8 in after the falling edge
     - same
     - 10.753
     - south
   * - ``tdo``
     - ``tck``
     - 8 out before the rising edge
     - same
     - 11.413
     - south
   * - ``rst_n``, ``axi_rst_n``, ``trst_n``
     - none
     - 6.451 to the flops
     - held at 1
     -
     - south
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     -
     - south
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
     -
     - south

The scan chains start and end on whichever clock their first and last flop
has, and a chain that ends in the AXI slave is timed against one ``clk``
period. ``scan_en`` is held in every sign-off mode, so its switch between
shift and capture is timed only in the layout's own constraints, with two
core periods of setup.

Power sequence of the switched region
-------------------------------------

Every reset synchronizer samples its pin, so the block needs ``clk``
running while ``rst_n`` is low. At power-up and before ``VDD_SW`` is first
turned off, ``clk`` must run for at least five cycles with ``rst_n`` low;
until then the clamps, which the core reset closes, are not defined.

The chip turns ``VDD_SW`` off when the carrier plan needs at most
``LANES_PER_GROUP`` concurrent bursts. The sequence is:

#. Raise ``iso_en``. It is registered at its pin, and one cycle later the
   clamps act, the region reset is asserted and ``region_ready`` falls.
#. Turn ``VDD_SW`` off, and later on again.
#. Once the rail is stable, lower ``iso_en``. One cycle later the clamps
   open and ``u_region_rst_sync`` samples ``rst_n`` again, so
   ``region_ready`` rises three cycles after that, and switched lanes take
   slots announced from then on.

``iso_en`` must stay high for at least 8 ``clk`` cycles. It is registered
twice at its pin. ``iso_en_q`` is cleared by the core reset and, while it is
high, holds ``u_region_rst_sync`` cleared. ``clamp_q`` is set by the core
reset and drives the clamps, so they stay closed through a core reset and in
the first cycle after it, even when the region is off. A chip that leaves
reset with ``VDD_SW`` off holds ``iso_en`` high from before ``rst_n`` rises.
Both registers are forced inactive in test mode so that the scan chains can
shift through the clamps. Only the registers at the pin see the port's
budget of 3.2 ns, and the clamps and the reset get a whole cycle from them.

Traffic for the switched lanes (lanes 2 and 3) is handled as follows
across a power-down. The block never stalls the ports for it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - What the block does
   * - Announcement naming a switched lane while ``region_ready`` is low
     - Dropped and counted in ``DROP_REGION``.
   * - Burst accepted but not yet started when ``region_ready`` falls
     - Its record, pending load and correlator channel are cancelled, and
       it is counted in ``DROP_REGION``.
   * - Symbol word of such a slot, transferred in the cycle in which
       ``iso_en`` rises or later
     - Dropped and counted in ``DROP_SYMBOL``.
   * - Burst already playing
     - Cut off. It was counted in ``CANCELLED`` at its start, and is not
       counted again. Residual ``n`` takes no contribution from the
       switched lanes when ``iso_en`` was high in the cycle before, since
       the group's sum of index ``n`` reaches the clamps in cycle
       ``n + 1028``.
   * - Lane saves of the switched lanes
     - Dropped, also those already queued, so the slots keep the tracked
       state of their last save or acquisition.
   * - ``STATUS`` bits of lanes 2 and 3
     - Read 0 while ``region_ready`` is low.
   * - Memory BIST
     - The switched group counts as passed while its region is off.

Bursts on the always-on lanes are not affected. After power-up the
switched lanes start from their first symbol bank, and their slots' plans
and tracked state are intact, since the context banks are always on.

Clamps
------

``u_iso_clamp`` holds one kit gate (``sg13g2_nor2b_1``, output
``data & ~clamp_q``) for each output bit of ``u_lanes_sw``. Every output of
the region is data, a strobe or a status and is inactive at 0, so every
clamp holds 0. The region has no active-low output. The gates must be kept
through synthesis, also on save bits that the context manager does not
read. The placement stage puts each one just outside the region's pin that
it reads and marks that net untouchable, so no always-on buffer is ever
placed on a net that floats while the region is off.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Output of ``u_lanes_sw``
     - Bits
     - Clamped to
   * - ``sum_i``, ``sum_q``
     - 2 x 16
     - 0, no contribution to the residual
   * - ``save_valid``
     - 1
     - 0, no save
   * - ``save_lane``, ``save_data``
     - 1 + 64
     - 0
   * - ``bist_done``, ``bist_fail``
     - 2
     - 0. The BIST controller counts the group as passed while
       ``region_ready`` is low.
   * - ``scan_out``
     - 8
     - 0, driven on ``scan_sw_out``
   * - total
     - 108
     -

Memory BIST
-----------

Memory BIST is run from the test access port. The instruction register is 4
bits long, and Test-Logic-Reset selects IDCODE. There is no boundary
register, because the block has no pads of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - 0x1
     - 32
     - 0x00001001 (version 0, part 1, manufacturer field 0).
   * - ``BIST_CTRL``
     - 0x8
     - 1
     - The BIST request level. Capture reads the current level, and
       Update-DR sets it on the falling edge of ``tck``. Test-Logic-Reset
       and ``trst_n`` clear it.
   * - ``BIST_STATUS``
     - 0x9
     - 4
     - ``{done, fail_top, fail_aon, fail_sw}``, bit 0 shifted out first is
       ``fail_sw``. Capture only. The fail bits read 0 whenever ``done``
       reads 0.
   * - ``BYPASS``
     - 0xF and every other code
     - 1
     - Captures 0.

A run goes as follows:

#. Scan ``BIST_CTRL`` and write 1. The request passes
   ``u_bist_ctrl.u_sync_bist_req``, and the core is held: the delay line,
   context manager, router, correlator and lanes stop, ``sym_ready`` and
   ``res_valid`` fall and no functional memory access is made. The hold
   begins at the third ``clk`` edge after the falling edge of ``tck`` in
   Update-DR.
#. Eight cycles later the three engines start together (the top engine over
   the four context and four delay-line banks, and one in each group over
   its four symbol banks, eight in the derivative). Each keeps the memory
   enables low for two cycles on either side of every change of
   ``A_BIST_EN``, runs March C- with solid backgrounds and returns its
   macros to functional mode before it reports done. A core or region reset
   stops the engines that it clears at once, without this guard, and BIST
   writes every macro again before it reads it. A run takes 2,693 ``clk``
   cycles (17.4 us) in the gate-level run of ``top-36``.
#. Scan ``BIST_STATUS`` until ``done`` reads 1. The fail bits are held in
   ``clk`` registers, which the start of a run clears and a core reset
   leaves as they are. The TAP shows them only while the done flag, after
   ``u_tap.u_sync_bist_done``, is high, and the core reset clears done, so
   the fail bits are stable whenever they are read. The switched group
   reports pass while its region is off.
#. Scan ``BIST_CTRL`` and write 0. The macros are already back in
   functional mode, so the hold ends at the third ``clk`` edge after the
   falling edge of ``tck`` in Update-DR. A request that falls while the
   engines run (a new write of 0, Test-Logic-Reset or ``trst_n``) stops
   them, and the hold falls at the twelfth ``clk`` edge after the request
   falls, once they have left BIST mode with the same guards.
#. BIST overwrites every memory, the context banks and delay line
   included. Hold the traffic, assert ``rst_n`` for at least 8 cycles and
   reload the carrier plan over AXI before traffic starts again. Plan and
   tracked-state accesses wait while the core is held. A waiting access is
   served when the hold falls, or ends with SLVERR if a core reset comes
   first, and a read served after the hold returns what BIST left in the
   bank.

A request that is withdrawn before the engines start, for example by
``trst_n`` a few cycles after the Update-DR, holds the core for a few
cycles and leaves the memories, the plan and the counters as they were.
The bursts that were in play are lost without a save, their lanes read
busy in ``STATUS`` until the next core reset, and later bursts are not
specified until then. The host therefore asserts ``rst_n`` before it relies
on the traffic again (the specification, section Memory BIST).

Scan
----

Every flop outside the test access port is a scan flop (19,013 in
``top-36``, 12,165 in the top and 3,424 in each group, and 54 TAP flops
that are not). In the RTL the scan outputs are tied to 0 and the chains are
stitched after placement. There are 24 chains, and the eight of
``u_lanes_sw`` have ports of their own so that they shift only while the
region is on. Chain ``k`` of a group is stitched into chain ``k`` of its
ports. Every chain ends on an input register, one with a reset whose data
comes from the ports and its own output alone, so every scan output is
known after a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Chains
     - Flops, bit 0 first (``top-36``, ``group-11``)
     - Contents
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - 974, 973, 975, 974, 975, 973, 973, 976
     - A chain of ``u_lanes_aon`` (428, 428, 428, 428, 428, 426, 429 and 429
       flops), then 544 to 547 top flops
   * - ``scan_in[15:8]`` to ``scan_out[15:8]``
     - 975, 975, 974, 975, 973, 975, 976, 973
     - Top flops only
   * - ``scan_sw_in[7:0]`` to ``scan_sw_out[7:0]``
     - 428, 428, 428, 428, 428, 426, 429, 429
     - A chain of ``u_lanes_sw``. The outputs pass the clamps, so
       ``iso_en`` must be low during shift.

A full load takes 976 shift cycles, or 39.0 us at 25 MHz. ``scan_en`` goes
to every scan flop and to the clock gates. ``test_mode`` is static. With
it high the clock gates pass the clock, and the reset synchronizers and the
registers of ``iso_en`` are bypassed.

Open items and known weaknesses
-------------------------------

The first item gives the sign-off of release 1.3 and of the derivative. The
others stand against release 1.1, its RTL and the views of ``top-36``,
``group-11`` and ``eco-1``, as their sources say. After the verdict, the table lists what was
settled after the RTL freeze and then the weaknesses that remain.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Item
     - Figure
     - Source
   * - Sign-off of release 1.3 (``group-11``, ``top-38``) and of the
       derivative (``qsic8-group-06``, ``qsic8-top-16``)
     - SIGNOFF PASS at all four levels, and every own check passes on both
       tops.
     - ``make signoff``, ``release-1.3-signoff``
   * - Read-back of the hand-off views
     - Closed. Every rule passes, and the flat timing of each mode and
       corner equals the sign-off figures.
     - ``make handoff-check``
   * - RTL findings after the freeze
     - Fixed. Every array read is bounded. Logic that served no input is
       removed (NCO phase bits 7:0, start-window taps 0 to 4, constant bits
       of the mixer and the estimator). The pipeline arrays of the
       estimator, the CORDIC, the divider and the context manager are
       packed.
     - RTL, mutant survivors
   * - Equivalence of the top
     - The equivalence of the top runs with the unknowns of the reference
       left free, and the rtl check passes with no register exception.
     - sign-off configuration
   * - Mutants
     - 27 of 30 caught at both levels, and in control logic 18 of 20 in the
       group, 19 of 20 at release 1.0.1's top and 20 of 20 at release 1.1's
       ECO top. The survivors are read in "Mutants of the top-level
       testbench".
     - sign-off, top and group benches
   * - Hold and slew repair
     - The ECO stage repairs hold and slew on parasitics scaled as the
       sign-off command scales them.
     - layout flow, ECO stage
   * - Scan chain ends
     - Every chain ends on an input register, so no scan output is unknown
       after a reset.
     - layout flow, scan stitching
   * - Cancellation depth with many carriers
     - 4.6 dB with four carriers that overlap in frequency, against
       16.3 dB for three carriers 51.67 MHz apart and 22.8 dB for one burst
       alone (seed 1000). Over four seeds the workload moves by 0.5 dB and
       the burst alone by up to 5 dB.
     - model, ``model/cancellation_depth.py``
   * - Supply of the groups in the drop analysis
     - Each group's power is taken at one pin near its centre, so the outer
       ``VDD_SW`` taps carry little in the analysis.
     - sign-off configuration
   * - Vector reader of the group bench
     - The group bench repeats the vector reader of the top bench.
     - group bench
   * - Tap 5 of the start window
     - Live only for a delay of -510 to -512 at a step of 4,177,920 or more.
     - mutant survivors
   * - Compare points on random runs
     - In ``release-1.1-2`` 146 of the top's 38,422 compare points of the rtl
       check rested on random runs (mixer and metric products), 147 of the
       ECO top's, and 592 of the group's 11,000 (timing accumulator bits).
       The figure moves from run to run, since it depends on how far each
       proof gets within its time.
     - rtl check
   * - Timing views of both levels
     - Written from the layout tool's own extraction, which reads about 8%
       more capacitance a net than sign-off's extractor, so they are a
       little slow at the group's boundary.
     - ``runs/top-36.rst``
   * - Margin of ``sym_ready``
     - 0.121 ns left in the slow timing model of release 1.0.1 after the
       3.5 ns budget (0.576 ns on ``top-35``), of which about 0.33 ns came
       from the way the model was written and 0.1 ns from the layout.
       Release 1.1 widens the first three buffers of the core reset's path
       to the port and keeps 0.288 ns (sign-off slack 0.538 ns).
     - read-back, budgets, ``runs/eco-1.rst``
