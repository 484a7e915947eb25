include = "signoff/qsic_lane_group.limits.toml"
design = "designs/qsic_lane_group.json"

[files]
synth = "build/qsic_lane_group/synth.v"
def = "build/qsic_lane_group/final.def"
gds = "build/qsic_lane_group/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/qsic_lane_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsic_lane_group_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# boundary budgets, derived in qsic_lane_group_budgets.sdc
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
input_pct = [0, 40]
output_pct = [0, 40]

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low, and the chains are stitched after placement"
