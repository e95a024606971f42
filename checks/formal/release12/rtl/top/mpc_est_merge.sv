module mpc_est_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [247:0] in_data,
  output logic [3:0]   in_ready,
  output logic         est_valid,
  output logic [63:0]  est_data,
  input  logic         est_ready,
  output logic         est_sent,
  output logic         empty
);

  mpc_merge #(
    .WIDTH(62)
  ) u_merge (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .out_valid(est_valid),
    .out_data (est_data),
    .out_ready(est_ready),
    .sent     (est_sent),
    .empty    (empty)
  );

endmodule
