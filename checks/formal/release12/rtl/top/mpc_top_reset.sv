module mpc_top_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic core_mem_rst_n,
  output logic core_rst_n,
  output logic part_rst_n,
  output logic ring_rst_n
);

  logic core_stage1_q;
  logic core_stage2_q;
  logic core_stage3_q;
  logic core_stage4_q;
  logic ring_release;

  // plain flops, so both edges are retimed
  // core_mem_rst_n clears the macro enables synchronously one edge before core_rst_n
  // clears their address and data flops
  always_ff @(posedge clk_core) begin
    core_stage1_q <= rst_core_n;
    core_stage2_q <= core_stage1_q;
    core_stage3_q <= core_stage2_q;
    core_stage4_q <= core_stage3_q;
  end

  assign core_mem_rst_n = test_mode ? rst_core_n : core_stage2_q;
  assign core_rst_n = test_mode ? rst_core_n : core_stage4_q;
  assign part_rst_n = core_mem_rst_n;

  // ring reset, asserted at once
  mpc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ring_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (1'b1),
    .q    (ring_release)
  );

  assign ring_rst_n = test_mode ? rst_ring_n : ring_release;

endmodule
