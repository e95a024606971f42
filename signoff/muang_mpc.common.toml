# the top's settings
patience = 4

# kit memories, with the faults that a run's +mem_fault plants
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/memory/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/memory/sram_1p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[allow]]
what = "latch"
names = ["g_top_chain*.u_scan_lockup.u_latch", "scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, and one sits where a chain changes clock domain"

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

# clock-domain crossings and asynchronous inputs
# entries limited to the test modes come first in those modes

[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
modes = ["shift", "capture"]
reason = "in test mode the ring reset bypasses its synchronizer and clears the ring registers directly, as the tester applies it between patterns"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the core reset bypasses its retiming: the tester applies it between shift patterns, and it clears the top's core registers directly, enters the ring bridge's synchronizer, and reaches each partition's reset pin, where four plain flops retime it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_bist_seq.ack_q", "u_ctrl.u_bist_seq.busy_q", "u_ctrl.u_bist_seq.done_q", "u_ctrl.u_ring_bridge.ack_q", "u_ctrl.u_ring_bridge.req_q", "u_ctrl.u_tap.req_q"]
reason = "request, acknowledge, busy and done flags of the ring and TAP handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reset.core_stage1_q"]
stages = 2
reason = "the core reset is retimed by plain flops, assertion and release alike, so the macro enables fall one edge before the rest of the core domain is cleared (Muang-MPC interface, section Resets)"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_dump_slice*.ready_q"]
reason = "the raw core reset drops each ingress ready at once, so no beat is taken after a reset starts; at its release ready stays low, because it also waits for the partitions, which leave reset several cycles later (Muang-MPC interface, section Resets)"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stage4_q"]
reason = "the retimed core reset enters the ring bridge's two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset.u_ring_sync.stage1_q", "u_reset.u_ring_sync.stage2_q"]
reason = "ring reset synchronizer, asserted at once and released after two clk_ring edges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's registers directly; tms is held high while it rises, so the TAP stays in Test-Logic-Reset whichever tck edge sees the release (Muang-MPC interface, section Test access port)"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ring_bridge.rdata_q", "u_ctrl.u_ring_node.addr_q", "u_ctrl.u_ring_node.data_q", "u_ctrl.u_ring_node.write_q", "u_ctrl.u_tap.run_q", "u_ctrl.u_tap.bg_q", "u_ctrl.u_tap.sel_q"]
reason = "access and start words held by the sending side until its handshake completes; the receiving side loads them on its synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["g_column*.u_readback.signature_q", "u_ctrl.u_bist_seq.pass_q", "u_ctrl.u_bist_seq.sig_index_q", "u_model_lookup.u_model*.u_collar.pass_q", "u_part*.bist_pass"]
to = ["u_ctrl.u_tap.dr_q"]
reason = "BIST results and the signature select, read through the TAP: they settle when a run is done, which the TAP reports through its synchronized done flag before they are read, and they do not change while the TAP captures them"

# power over the sustained traffic of the workload run, where dumps arrive back
# to back on every antenna: one a partition every 512 cycles, above the full
# load of 128 channels in a 1 ms epoch (one every 898 cycles)
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

