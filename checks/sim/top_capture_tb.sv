module top_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_n;
  logic        rst_ring_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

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
    repeat (2) @(posedge clk_core);
    u_arrival.measure(20ns, count, mean, earliest, latest);
    if (count != u_arrival.REGISTERS) begin
      $display("FAIL capture: %0d of %0d clk_core registers saw the clock edge", count, u_arrival.REGISTERS);
      $finish;
    end
    $display("note clock arrival: mean %.3f ns at %0d clk_core registers, %.3f to %.3f ns; inputs %.3f ns after it, scan_out strobed %.3f ns after it",
             mean, count, earliest, latest, u_capture.input_delay, u_capture.SHIFT_PERIOD - u_capture.OUTPUT_BUDGET);
    u_capture.arrival = mean;
    u_capture.arrival_known = 1'b1;
  end

  // the TAP is not scanned and stays in reset
  muang_mpc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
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
