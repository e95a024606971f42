module part_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  scan_shift #(
    .PORTS(6)
  ) u_shift (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  chain_order u_order ();

  mpc_part dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dump_valid   (1'b0),
    .dump_data    ('0),
    .dump_ready   (),
    .nco_valid    (),
    .nco_data     (),
    .nco_ready    (1'b0),
    .est_valid    (),
    .est_data     (),
    .est_ready    (1'b0),
    .mdl_slot     (1'b0),
    .mdl_req_valid(),
    .mdl_req_data (),
    .mdl_rsp_valid(1'b0),
    .mdl_rsp_data ('0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_done     (),
    .cfg_rdata    (),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    ('0),
    .bist_inv     (1'b0),
    .bist_bg      ('0),
    .bist_clear   (1'b0),
    .bist_sig_sel ('0),
    .bist_pass    (),
    .bist_sig     (),
    .bist_idle    ()
  );

endmodule
