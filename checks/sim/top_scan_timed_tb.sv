module top_scan_timed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        rst_ring_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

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
    repeat (2) @(posedge clk);
    u_arrival.measure(20ns, count, mean, earliest, latest);
    if (count != u_arrival.REGISTERS) begin
      $display("FAIL scan shift: %0d of %0d clk_core registers saw the clock edge", count, u_arrival.REGISTERS);
      $finish;
    end
    $display("note clock arrival: mean %.3f ns at %0d clk_core registers, %.3f to %.3f ns; inputs %.3f ns after it, scan_out strobed at it and %.3f ns after it",
             mean, count, earliest, latest, u_shift.input_delay, u_shift.PERIOD - u_shift.OUTPUT_BUDGET);
    u_shift.arrival = mean;
    u_shift.arrival_known = 1'b1;
  end

  // the tester runs both clocks in phase in shift, and the TAP is not scanned
  muang_mpc dut (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .clk_ring      (clk),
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
