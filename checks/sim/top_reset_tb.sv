module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int WATCH_CYCLES = 256;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        tck = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        watch_core = 1'b0;
  logic        watch_ring = 1'b0;
  logic        watch_tap = 1'b0;

  logic [3:0]  dump_ready;
  logic        nco_valid;
  logic [47:0] nco_data;
  logic        est_valid;
  logic [63:0] est_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tdo;
  logic [23:0] scan_out;

  // the three clocks as the testbench of the block runs them
  always begin
    #4.347 clk_core = 1'b1;
    #4.348 clk_core = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      clk_ring = 1'b1;
      #20.0 clk_ring = 1'b0;
      #20.0;
    end
  end

  initial begin
    #7.3;
    forever begin
      tck = 1'b1;
      #25.0 tck = 1'b0;
      #25.0;
    end
  end

  muang_mpc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .dump0_valid   (1'b0),
    .dump0_data    ('0),
    .dump0_ready   (dump_ready[0]),
    .dump1_valid   (1'b0),
    .dump1_data    ('0),
    .dump1_ready   (dump_ready[1]),
    .dump2_valid   (1'b0),
    .dump2_data    ('0),
    .dump2_ready   (dump_ready[2]),
    .dump3_valid   (1'b0),
    .dump3_data    ('0),
    .dump3_ready   (dump_ready[3]),
    .nco_valid     (nco_valid),
    .nco_data      (nco_data),
    .nco_ready     (1'b1),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_ready     (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // control outputs, each in its own clock domain
  output_watch #(.WIDTH(4), .NAME("dump_ready[3:0]")) u_dump_ready (clk_core, watch_core, 1'b1, dump_ready);
  output_watch #(.NAME("nco_valid")) u_nco_valid (clk_core, watch_core, 1'b1, nco_valid);
  output_watch #(.NAME("est_valid")) u_est_valid (clk_core, watch_core, 1'b1, est_valid);
  output_watch #(.WIDTH(24), .NAME("scan_out"), .ZERO(1'b1)) u_scan_out (clk_core, watch_core, 1'b1, scan_out);
  output_watch #(.NAME("ring_out_valid")) u_ring_out_valid (clk_ring, watch_ring, 1'b1, ring_out_valid);
  output_watch #(.NAME("tdo")) u_tdo (tck, watch_tap, 1'b1, tdo);

  // data outputs, while their valid is high
  output_watch #(.WIDTH(48), .NAME("nco_data"), .VALID_NAME("nco_valid")) u_nco_data (clk_core, watch_core, nco_valid, nco_data);
  output_watch #(.WIDTH(64), .NAME("est_data"), .VALID_NAME("est_valid")) u_est_data (clk_core, watch_core, est_valid, est_data);
  output_watch #(.WIDTH(16), .NAME("ring_out_data"), .VALID_NAME("ring_out_valid")) u_ring_out_data (clk_ring, watch_ring, ring_out_valid, ring_out_data);

  // each reset for its minimum length from power-up, tms high while trst_n
  // rises, and each domain's ports counted from two cycles later
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        #1 watch_core = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        #1 rst_ring_n = 1'b1;
        repeat (2) @(posedge clk_ring);
        #1 watch_ring = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #1 trst_n = 1'b1;
        repeat (2) @(posedge tck);
        #1 watch_tap = 1'b1;
      end
    join
    fork
      begin
        repeat (WATCH_CYCLES) @(posedge clk_core);
        #1 watch_core = 1'b0;
      end
      begin
        repeat (WATCH_CYCLES / 4) @(posedge clk_ring);
        #1 watch_ring = 1'b0;
      end
      begin
        repeat (WATCH_CYCLES / 4) @(posedge tck);
        #1 watch_tap = 1'b0;
      end
    join
    report();
    $finish;
  end

  task automatic report();
    int failures;
    failures = 0;
    failures += u_dump_ready.report();
    failures += u_nco_valid.report();
    failures += u_est_valid.report();
    failures += u_scan_out.report();
    failures += u_ring_out_valid.report();
    failures += u_tdo.report();
    failures += u_nco_data.report();
    failures += u_est_data.report();
    failures += u_ring_out_data.report();
    if (failures == 0) $display("PASS reset: every control output known after the core, ring and TAP resets from unknown");
    else $display("FAIL reset: %0d of 9 outputs", failures);
  endtask

endmodule
