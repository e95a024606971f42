module mpc_lockup (
  input  logic d,
  input  logic clk,
  output logic q
);

  sg13g2_dllrq_1 u_latch (
    .Q      (q),
    .D      (d),
    .GATE_N (clk),
    .RESET_B(1'b1)
  );

endmodule
