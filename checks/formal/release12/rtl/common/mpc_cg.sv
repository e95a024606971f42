module mpc_cg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK(gclk),
    .GATE(en),
    .CLK (clk),
    .SCE (test_en)
  );

endmodule
