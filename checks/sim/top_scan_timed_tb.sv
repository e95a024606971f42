module top_scan_timed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "top_ports.svh"

  // the tester runs both clocks in phase in shift
  logic        clk;
  logic        rst_n;
  assign {clk_core, clk_ring, rst_core_n} = {clk, clk, rst_n};

  // no traffic, and the TAP is not scanned and stays in reset
  assign {dump0_valid, dump1_valid, dump2_valid, dump3_valid} = '0;
  assign {dump0_data, dump1_data, dump2_data, dump3_data} = '0;
  assign {nco_ready, est_ready} = '0;
  assign {ring_in_valid, ring_in_data} = '0;
  assign {tck, trst_n, tms, tdi} = 4'b0010;

  scan_shift #(
    .PORTS(24),
    .TIMED(1'b1)
  ) u_shift (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  chain_order u_order ();

  clock_arrival u_arrival (.clock(clk));

  // the constraints give rst_ring_n no hold relation, so it changes half a
  // period away from the rising edges
  initial rst_ring_n = 1'b0;
  always @(negedge clk) rst_ring_n <= rst_n;

  // mean arrival at the clk_core registers, measured on the third edge
  initial begin
    int count;
    realtime mean;
    realtime earliest;
    realtime latest;
    u_arrival.third_edge("scan shift", count, mean, earliest, latest);
    $display("note clock arrival: mean %.3f ns at %0d clk_core registers, %.3f to %.3f ns; inputs %.3f ns after it, scan_out strobed at it and %.3f ns after it",
             mean, count, earliest, latest, u_shift.input_delay, u_shift.PERIOD - u_shift.OUTPUT_BUDGET);
    u_shift.arrival = mean;
    u_shift.arrival_known = 1'b1;
  end

endmodule
