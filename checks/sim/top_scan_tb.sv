module top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "top_ports.svh"

  // the tester runs both clocks in phase in shift
  logic        clk;
  logic        rst_n;
  assign {clk_core, clk_ring, rst_core_n, rst_ring_n} = {clk, clk, rst_n, rst_n};

  // no traffic, and the TAP is not scanned and stays in reset
  assign {dump0_valid, dump1_valid, dump2_valid, dump3_valid} = '0;
  assign {dump0_data, dump1_data, dump2_data, dump3_data} = '0;
  assign {nco_ready, est_ready} = '0;
  assign {ring_in_valid, ring_in_data} = '0;
  assign {tck, trst_n, tms, tdi} = 4'b0010;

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

endmodule
