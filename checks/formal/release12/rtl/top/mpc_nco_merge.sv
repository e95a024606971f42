module mpc_nco_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [183:0] in_data,
  output logic [3:0]   in_ready,
  output logic         nco_valid,
  output logic [47:0]  nco_data,
  input  logic         nco_ready,
  output logic         nco_sent,
  output logic         empty
);

  mpc_merge #(
    .WIDTH(46)
  ) u_merge (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .out_valid(nco_valid),
    .out_data (nco_data),
    .out_ready(nco_ready),
    .sent     (nco_sent),
    .empty    (empty)
  );

endmodule
