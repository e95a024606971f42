module top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  scan_shift #(
    .PORTS(24)
  ) u_shift (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  chain_order u_order ();

  // the tester runs both clocks in phase in shift, and the TAP is not scanned
  muang_mpc dut (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .clk_ring      (clk),
    .rst_ring_n    (rst_n),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .dump0_valid   (1'b0),
    .dump0_data    ('0),
    .dump0_ready   (),
    .dump1_valid   (1'b0),
    .dump1_data    ('0),
    .dump1_ready   (),
    .dump2_valid   (1'b0),
    .dump2_data    ('0),
    .dump2_ready   (),
    .dump3_valid   (1'b0),
    .dump3_data    ('0),
    .dump3_ready   (),
    .nco_valid     (),
    .nco_data      (),
    .nco_ready     (1'b0),
    .est_valid     (),
    .est_data      (),
    .est_ready     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
