# Sign-off settings of the top that the release and its ECO share

# modes
[[mode]]
name = "func"
sdc = ["constraints/qsic_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/qsic_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsic_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the kit's behavioral core, with a check of the BIST mode switch
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the hardened partition, as its own flow writes it
[[macro]]
name = "qsic_lane_group"
lef = "$group_views/qsic_lane_group.lef"
gds = "$group_views/qsic_lane_group.gds"
lib = { slow = "$group_views/qsic_lane_group_slow.lib", typical = "$group_views/qsic_lane_group_typ.lib", fast = "$group_views/qsic_lane_group_fast.lib" }

# port budgets that the specification leaves to us
# The host drives tms and tdi on the falling edge of tck and samples tdo on
# the rising edge, with 8 ns of each half period for the board.
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 8.0]

# scan ports: 40% of the period on each side, in every mode
[[timing.port]]
name = ["scan_in*", "scan_sw_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*", "scan_sw_out*"]
output_pct = [0, 40]

# in shift the tester gives every other port 40% of its 40 ns period too
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_off"]
gated_by = ["iso_en_q"]
reason = "core reset pin, sampled by two flops in u_core_rst_sync, in u_group_rst_sync for the always-on group and in u_region_rst_sync for the switched region, which the registered iso_en also clears; each internal reset asserts at the fifth clk edge and is released at the third, and the AXI slave takes the core synchronizer's second flop as data at axi_clk edges"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func", "func_off"]
reason = "AXI slave reset pin, sampled by two flops in u_axi_slave.u_axi_rst_sync, whose reset asserts and is released at the second axi_clk edge, and clearing the two flops of u_axi_slave.u_port_rst_sync at once, which clear the s_axi_* output registers and release them at the second axi_clk edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "func_off"]
reason = "the test reset clears the TAP directly, as IEEE 1149.1 has it; the host holds tms high while it releases trst_n, so the TAP stays in Test-Logic-Reset and every TAP flop but the first stage of u_tap.u_sync_bist_done keeps its reset value at the next tck edge, and a release near that edge changes nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*"]
reason = "BIST request level from tck into the core clock through u_bist_ctrl.u_sync_bist_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.bist_done*"]
reason = "BIST done flag from the core clock into tck through u_tap.u_sync_bist_done"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.bist_fail*"]
reason = "BIST fail bits, set a cycle before done rises and kept through a core reset until the next BIST start, are captured into the status register only together with the synchronized done flag"

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*", "scan_sw_in*", "scan_sw_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low, and the chains are stitched after placement"
