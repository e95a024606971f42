include = "signoff/mpc_part.limits.toml"
design = "designs/mpc_part.json"
patience = 3

[files]
synth = "build/part/synth/mpc_part.v"
def = "build/part/final.def"
gds = "build/part/final.gds"

# kit memories, with the faults that a run's +mem_fault plants
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the top's models, which the top's bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the partition alone at its default width, with its NCO buffer full through
# a core reset, which the top's bench cannot reach
[[extra_bench]]
top = "mpc_part_tb"
files = ["model/mpc_model_pkg.sv", "tb/mpc_tb_pkg.sv", "tb/mpc_part_tb.sv"]
plusargs = ["+seed=5"]

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup.u_latch"]
reason = "each scan chain ends in a lockup latch before its scan output"

[[allow]]
what = "unread_input"
names = ["dump_data[80]", "dump_data[81]", "dump_data[82]", "dump_data[83]", "dump_data[84]", "dump_data[85]", "dump_data[86]", "dump_data[87]", "dump_data[88]", "dump_data[89]", "dump_data[90]", "dump_data[91]", "dump_data[92]", "dump_data[93]", "dump_data[94]"]
reason = "bits 94:80 of a dump beat carry nothing in either beat format (Muang-MPC interface, section Dump stream)"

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

# power over the sustained traffic of the workload run, where dumps arrive back
# to back on every antenna: one a partition every 512 cycles, above the full
# load of 128 channels in a 1 ms epoch (one every 898 cycles)
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# area recovery of release 1.1: at least 15% below release 1.0 (run so_part6)
# synthesized standard-cell area, which sign-off does not report, is held to
# 472,800 um2 by the synthesis report (doc/plan.rst, section Size)
[[goal]]
figure = "synth_cells"
max = 27798

[[goal]]
figure = "placed_cells"
max = 33655

[[goal]]
figure = "cell_area_um2"
max = 608500
