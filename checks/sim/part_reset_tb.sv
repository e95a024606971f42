module part_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 256;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        watching = 1'b0;
  logic        mdl_slot = 1'b0;
  logic [1:0]  frame = '0;

  logic        dump_ready;
  logic        nco_valid;
  logic [45:0] nco_data;
  logic        est_valid;
  logic [61:0] est_data;
  logic        mdl_req_valid;
  logic [16:0] mdl_req_data;
  logic        cfg_done;
  logic [63:0] cfg_rdata;
  logic [2:0]  bist_pass;
  logic [63:0] bist_sig;
  logic        bist_idle;
  logic [5:0]  scan_out;

  // a timed run holds the clock low until the inputs' first values have
  // settled through the logic (+clock_start_ns)
  initial begin
    int start_ns;
    if ($value$plusargs("clock_start_ns=%d", start_ns)) begin
      #(start_ns * 1ns);
    end
    forever begin
      #4.347 clk_core = 1'b1;
      #4.348 clk_core = 1'b0;
    end
  end

  // the top gives each partition one slot in a frame of four
  always @(posedge clk_core) begin
    frame <= (rst_core_n === 1'b1) ? frame + 2'd1 : 2'd0;
    mdl_slot <= (rst_core_n === 1'b1) && frame == 2'd3;
  end

  mpc_part dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .dump_valid   (1'b0),
    .dump_data    ('0),
    .dump_ready   (dump_ready),
    .nco_valid    (nco_valid),
    .nco_data     (nco_data),
    .nco_ready    (1'b1),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (1'b1),
    .mdl_slot     (mdl_slot),
    .mdl_req_valid(mdl_req_valid),
    .mdl_req_data (mdl_req_data),
    .mdl_rsp_valid(1'b0),
    .mdl_rsp_data ('0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    ('0),
    .bist_inv     (1'b0),
    .bist_bg      ('0),
    .bist_clear   (1'b0),
    .bist_sig_sel ('0),
    .bist_pass    (bist_pass),
    .bist_sig     (bist_sig),
    .bist_idle    (bist_idle)
  );

  // control outputs
  output_watch #(.NAME("dump_ready")) u_dump_ready (clk_core, watching, 1'b1, dump_ready);
  output_watch #(.NAME("nco_valid")) u_nco_valid (clk_core, watching, 1'b1, nco_valid);
  output_watch #(.NAME("est_valid")) u_est_valid (clk_core, watching, 1'b1, est_valid);
  output_watch #(.NAME("mdl_req_valid")) u_mdl_req_valid (clk_core, watching, 1'b1, mdl_req_valid);
  output_watch #(.NAME("cfg_done")) u_cfg_done (clk_core, watching, 1'b1, cfg_done);
  output_watch #(.WIDTH(3), .NAME("bist_pass")) u_bist_pass (clk_core, watching, 1'b1, bist_pass);
  output_watch #(.NAME("bist_idle")) u_bist_idle (clk_core, watching, 1'b1, bist_idle);
  output_watch #(.WIDTH(5), .NAME("scan_out"), .ZERO(1'b1)) u_scan_out (clk_core, watching, 1'b1, scan_out);

  // data outputs, while their valid is high
  output_watch #(.WIDTH(46), .NAME("nco_data"), .VALID_NAME("nco_valid")) u_nco_data (clk_core, watching, nco_valid, nco_data);
  output_watch #(.WIDTH(62), .NAME("est_data"), .VALID_NAME("est_valid")) u_est_data (clk_core, watching, est_valid, est_data);
  output_watch #(.WIDTH(17), .NAME("mdl_req_data"), .VALID_NAME("mdl_req_valid")) u_mdl_req_data (clk_core, watching, mdl_req_valid, mdl_req_data);
  output_watch #(.WIDTH(64), .NAME("cfg_rdata"), .VALID_NAME("cfg_done")) u_cfg_rdata (clk_core, watching, cfg_done, cfg_rdata);

  // every state starts unknown; the reset is held for its minimum length,
  // and the ports count from two cycles after it
  initial begin
    int failures;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1 watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_core);
    #1 watching = 1'b0;

    failures = 0;
    failures += u_dump_ready.report();
    failures += u_nco_valid.report();
    failures += u_est_valid.report();
    failures += u_mdl_req_valid.report();
    failures += u_cfg_done.report();
    failures += u_bist_pass.report();
    failures += u_bist_idle.report();
    failures += u_scan_out.report();
    failures += u_nco_data.report();
    failures += u_est_data.report();
    failures += u_mdl_req_data.report();
    failures += u_cfg_rdata.report();
    if ($isunknown(bist_sig)) $display("note: bist_sig, which has no valid, is unknown after the reset");
    if (failures == 0) $display("PASS reset: every control output known over %0d cycles after a %0d-cycle reset from unknown", WATCH_CYCLES, RESET_CYCLES);
    else $display("FAIL reset: %0d of 12 outputs", failures);
    $finish;
  end

endmodule
