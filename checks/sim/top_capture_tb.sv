module top_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "top_ports.svh"

  logic        rst_n;
  assign rst_core_n = rst_n;

  // no traffic, and the TAP is not scanned and stays in reset
  assign {dump0_valid, dump1_valid, dump2_valid, dump3_valid} = '0;
  assign {dump0_data, dump1_data, dump2_data, dump3_data} = '0;
  assign {nco_ready, est_ready} = '0;
  assign {ring_in_valid, ring_in_data} = '0;
  assign {tck, trst_n, tms, tdi} = 4'b0010;

  scan_capture #(
    .PORTS(24)
  ) u_capture (
    .clk_core  (clk_core),
    .clk_ring  (clk_ring),
    .rst_n     (rst_n),
    .rst_ring_n(rst_ring_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  clock_arrival u_arrival (.clock(clk_core));

  // mean arrival at the clk_core registers, measured on the third edge
  initial begin
    int count;
    realtime mean;
    realtime earliest;
    realtime latest;
    u_arrival.third_edge("capture", count, mean, earliest, latest);
    $display("note clock arrival: mean %.3f ns at %0d clk_core registers, %.3f to %.3f ns; inputs %.3f ns after it, scan_out strobed %.3f ns after it",
             mean, count, earliest, latest, u_capture.input_delay, u_capture.SHIFT_PERIOD - u_capture.OUTPUT_BUDGET);
    u_capture.arrival = mean;
    u_capture.arrival_known = 1'b1;
  end

endmodule
