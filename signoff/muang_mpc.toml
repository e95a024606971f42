include = "signoff/muang_mpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/muang_mpc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["g_top_chain*.u_scan_lockup.u_latch", "scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, and one sits where a chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["dump0_data[80]", "dump0_data[81]", "dump0_data[82]", "dump0_data[83]", "dump0_data[84]", "dump0_data[85]", "dump0_data[86]", "dump0_data[87]", "dump0_data[88]", "dump0_data[89]", "dump0_data[90]", "dump0_data[91]", "dump0_data[92]", "dump0_data[93]", "dump0_data[94]", "dump1_data[80]", "dump1_data[81]", "dump1_data[82]", "dump1_data[83]", "dump1_data[84]", "dump1_data[85]", "dump1_data[86]", "dump1_data[87]", "dump1_data[88]", "dump1_data[89]", "dump1_data[90]", "dump1_data[91]", "dump1_data[92]", "dump1_data[93]", "dump1_data[94]", "dump2_data[80]", "dump2_data[81]", "dump2_data[82]", "dump2_data[83]", "dump2_data[84]", "dump2_data[85]", "dump2_data[86]", "dump2_data[87]", "dump2_data[88]", "dump2_data[89]", "dump2_data[90]", "dump2_data[91]", "dump2_data[92]", "dump2_data[93]", "dump2_data[94]", "dump3_data[80]", "dump3_data[81]", "dump3_data[82]", "dump3_data[83]", "dump3_data[84]", "dump3_data[85]", "dump3_data[86]", "dump3_data[87]", "dump3_data[88]", "dump3_data[89]", "dump3_data[90]", "dump3_data[91]", "dump3_data[92]", "dump3_data[93]", "dump3_data[94]"]
reason = "bits 94:80 of a dump beat carry nothing in either beat format (Muang-MPC interface, section Dump stream)"

[[macro]]
name = "mpc_part"
lef = "build/part/views/mpc_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/views/mpc_part_slow.lib", typical = "build/part/views/mpc_part_typ.lib", fast = "build/part/views/mpc_part_fast.lib" }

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
