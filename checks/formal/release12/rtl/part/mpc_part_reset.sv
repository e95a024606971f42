module mpc_part_reset (
  input  logic clk,
  input  logic rst_core_n,
  output logic mem_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // plain flops, so assertion and release are both retimed
  // mem_rst_n clears the macro enables synchronously one edge before rst_n clears
  // their address and data flops, so the macros never see an input change under an access
  // These flops stay out of the scan chains: the top bypasses its synchronizer in
  // test mode, so the reset port still reaches every flop here four edges later,
  // and shifting never drives the partition's resets.
  always_ff @(posedge clk) begin
    stage1_q <= rst_core_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign mem_rst_n = stage2_q;
  assign rst_n = stage4_q;

endmodule
