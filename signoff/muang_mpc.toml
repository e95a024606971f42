include = "signoff/muang_mpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/muang_mpc.v"
def = "build/top/place.def"
gds = "build/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "mpc_part"
lef = "build/part/abstract/mpc_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/abstract/mpc_part_slow.lib", typical = "build/part/abstract/mpc_part_typ.lib", fast = "build/part/abstract/mpc_part_fast.lib" }

# drivers and loads of every port, and budgets where the locked limits name none (scan inputs outside shift, correlator and
# navigation ports in shift, the reset in test modes)
[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/muang_mpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muang_mpc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/muang_mpc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/muang_mpc.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; scan outputs are driven only in test mode"
