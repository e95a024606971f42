include = "signoff/mpc_part.limits.toml"
design = "designs/mpc_part.json"
patience = 3

[files]
synth = "build/part/synth/mpc_part.v"
def = "build/part/place.def"
gds = "build/part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets of the partition: a flop of the top and its wire on the other side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mpc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpc_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mpc_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mpc_part.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; scan outputs are driven only in test mode"
