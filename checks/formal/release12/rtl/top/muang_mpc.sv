module muang_mpc (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         dump0_valid,
  input  logic [95:0]  dump0_data,
  output logic         dump0_ready,
  input  logic         dump1_valid,
  input  logic [95:0]  dump1_data,
  output logic         dump1_ready,
  input  logic         dump2_valid,
  input  logic [95:0]  dump2_data,
  output logic         dump2_ready,
  input  logic         dump3_valid,
  input  logic [95:0]  dump3_data,
  output logic         dump3_ready,
  output logic         nco_valid,
  output logic [47:0]  nco_data,
  input  logic         nco_ready,
  output logic         est_valid,
  output logic [63:0]  est_data,
  input  logic         est_ready,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         core_mem_rst_n;
  logic         core_rst_n;
  logic         part_rst_n;
  logic         ring_rst_n;

  logic [3:0]   part_ready;
  logic [3:0]   slice_empty;
  logic [3:0]   slice_valid;
  logic [383:0] slice_data;
  logic [3:0]   slice_ready;

  logic [3:0]   part_nco_valid;
  logic [183:0] part_nco_data;
  logic [3:0]   part_nco_ready;
  logic [3:0]   part_est_valid;
  logic [247:0] part_est_data;
  logic [3:0]   part_est_ready;
  logic         nco_sent;
  logic         est_sent;
  logic         nco_empty;
  logic         est_empty;

  logic [3:0]   mdl_slot;
  logic [3:0]   mdl_req_valid;
  logic [67:0]  mdl_req_data;
  logic [3:0]   mdl_rsp_valid;
  logic [159:0] mdl_rsp_data;
  logic [3:0]   mdl_acc_valid;
  logic         mdl_acc_write;
  logic [8:0]   mdl_acc_addr;
  logic [31:0]  mdl_acc_wdata;
  logic [3:0]   mdl_acc_done;
  logic [127:0] mdl_acc_rdata;
  logic         lookup_idle;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [63:0]  cfg_wdata;
  logic [3:0]   cfg_done;
  logic [255:0] cfg_rdata;

  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_inv;
  logic [1:0]   bist_bg;
  logic         bist_clear;
  logic [1:0]   bist_sig_sel;
  logic [11:0]  bist_pass_part;
  logic [255:0] bist_sig_part;
  logic [3:0]   bist_pass_model;
  logic [127:0] bist_sig_model;
  logic [3:0]   bist_idle;
  logic         bist_hold;
  logic         bist_drained;

  logic [1:0]   part_capture;
  logic         part_upper;
  logic [127:0] column_rdata;
  logic [1:0]   model_capture;
  logic         model_upper;
  logic [63:0]  column_model_rdata;
  logic         sig_model;
  logic         sig_upper;
  logic [127:0] column_signature;

  logic [23:0]  chain_head;
  logic [23:0]  part_scan_in;

  // resets
  mpc_top_reset u_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .core_mem_rst_n(core_mem_rst_n),
    .core_rst_n    (core_rst_n),
    .part_rst_n    (part_rst_n),
    .ring_rst_n    (ring_rst_n)
  );

  // dump ingress
  mpc_dump_slice u_dump_slice0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_core_n(rst_core_n),
    .part_rst_n(part_rst_n),
    .bist_hold (bist_hold),
    .in_valid  (dump0_valid),
    .in_data   (dump0_data),
    .in_ready  (dump0_ready),
    .out_valid (slice_valid[0]),
    .out_data  (slice_data[95:0]),
    .out_ready (slice_ready[0]),
    .part_ready(part_ready[0]),
    .empty     (slice_empty[0])
  );

  mpc_dump_slice u_dump_slice1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_core_n(rst_core_n),
    .part_rst_n(part_rst_n),
    .bist_hold (bist_hold),
    .in_valid  (dump1_valid),
    .in_data   (dump1_data),
    .in_ready  (dump1_ready),
    .out_valid (slice_valid[1]),
    .out_data  (slice_data[191:96]),
    .out_ready (slice_ready[1]),
    .part_ready(part_ready[1]),
    .empty     (slice_empty[1])
  );

  mpc_dump_slice u_dump_slice2 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_core_n(rst_core_n),
    .part_rst_n(part_rst_n),
    .bist_hold (bist_hold),
    .in_valid  (dump2_valid),
    .in_data   (dump2_data),
    .in_ready  (dump2_ready),
    .out_valid (slice_valid[2]),
    .out_data  (slice_data[287:192]),
    .out_ready (slice_ready[2]),
    .part_ready(part_ready[2]),
    .empty     (slice_empty[2])
  );

  mpc_dump_slice u_dump_slice3 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_core_n(rst_core_n),
    .part_rst_n(part_rst_n),
    .bist_hold (bist_hold),
    .in_valid  (dump3_valid),
    .in_data   (dump3_data),
    .in_ready  (dump3_ready),
    .out_valid (slice_valid[3]),
    .out_data  (slice_data[383:288]),
    .out_ready (slice_ready[3]),
    .part_ready(part_ready[3]),
    .empty     (slice_empty[3])
  );

  // partitions
  mpc_part u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[5:0]),
    .scan_out     (scan_out[5:0]),
    .dump_valid   (slice_valid[0]),
    .dump_data    (slice_data[95:0]),
    .dump_ready   (slice_ready[0]),
    .nco_valid    (part_nco_valid[0]),
    .nco_data     (part_nco_data[45:0]),
    .nco_ready    (part_nco_ready[0]),
    .est_valid    (part_est_valid[0]),
    .est_data     (part_est_data[61:0]),
    .est_ready    (part_est_ready[0]),
    .mdl_slot     (mdl_slot[0]),
    .mdl_req_valid(mdl_req_valid[0]),
    .mdl_req_data (mdl_req_data[16:0]),
    .mdl_rsp_valid(mdl_rsp_valid[0]),
    .mdl_rsp_data (mdl_rsp_data[39:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[0]),
    .cfg_rdata    (cfg_rdata[63:0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_inv     (bist_inv),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_sig_sel (bist_sig_sel),
    .bist_pass    (bist_pass_part[2:0]),
    .bist_sig     (bist_sig_part[63:0]),
    .bist_idle    (bist_idle[0])
  );

  mpc_part u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[11:6]),
    .scan_out     (scan_out[11:6]),
    .dump_valid   (slice_valid[1]),
    .dump_data    (slice_data[191:96]),
    .dump_ready   (slice_ready[1]),
    .nco_valid    (part_nco_valid[1]),
    .nco_data     (part_nco_data[91:46]),
    .nco_ready    (part_nco_ready[1]),
    .est_valid    (part_est_valid[1]),
    .est_data     (part_est_data[123:62]),
    .est_ready    (part_est_ready[1]),
    .mdl_slot     (mdl_slot[1]),
    .mdl_req_valid(mdl_req_valid[1]),
    .mdl_req_data (mdl_req_data[33:17]),
    .mdl_rsp_valid(mdl_rsp_valid[1]),
    .mdl_rsp_data (mdl_rsp_data[79:40]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[1]),
    .cfg_rdata    (cfg_rdata[127:64]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_inv     (bist_inv),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_sig_sel (bist_sig_sel),
    .bist_pass    (bist_pass_part[5:3]),
    .bist_sig     (bist_sig_part[127:64]),
    .bist_idle    (bist_idle[1])
  );

  mpc_part u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[17:12]),
    .scan_out     (scan_out[17:12]),
    .dump_valid   (slice_valid[2]),
    .dump_data    (slice_data[287:192]),
    .dump_ready   (slice_ready[2]),
    .nco_valid    (part_nco_valid[2]),
    .nco_data     (part_nco_data[137:92]),
    .nco_ready    (part_nco_ready[2]),
    .est_valid    (part_est_valid[2]),
    .est_data     (part_est_data[185:124]),
    .est_ready    (part_est_ready[2]),
    .mdl_slot     (mdl_slot[2]),
    .mdl_req_valid(mdl_req_valid[2]),
    .mdl_req_data (mdl_req_data[50:34]),
    .mdl_rsp_valid(mdl_rsp_valid[2]),
    .mdl_rsp_data (mdl_rsp_data[119:80]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[2]),
    .cfg_rdata    (cfg_rdata[191:128]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_inv     (bist_inv),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_sig_sel (bist_sig_sel),
    .bist_pass    (bist_pass_part[8:6]),
    .bist_sig     (bist_sig_part[191:128]),
    .bist_idle    (bist_idle[2])
  );

  mpc_part u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan_in[23:18]),
    .scan_out     (scan_out[23:18]),
    .dump_valid   (slice_valid[3]),
    .dump_data    (slice_data[383:288]),
    .dump_ready   (slice_ready[3]),
    .nco_valid    (part_nco_valid[3]),
    .nco_data     (part_nco_data[183:138]),
    .nco_ready    (part_nco_ready[3]),
    .est_valid    (part_est_valid[3]),
    .est_data     (part_est_data[247:186]),
    .est_ready    (part_est_ready[3]),
    .mdl_slot     (mdl_slot[3]),
    .mdl_req_valid(mdl_req_valid[3]),
    .mdl_req_data (mdl_req_data[67:51]),
    .mdl_rsp_valid(mdl_rsp_valid[3]),
    .mdl_rsp_data (mdl_rsp_data[159:120]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[3]),
    .cfg_rdata    (cfg_rdata[255:192]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_inv     (bist_inv),
    .bist_bg      (bist_bg),
    .bist_clear   (bist_clear),
    .bist_sig_sel (bist_sig_sel),
    .bist_pass    (bist_pass_part[11:9]),
    .bist_sig     (bist_sig_part[255:192]),
    .bist_idle    (bist_idle[3])
  );

  // model lookups
  mpc_model_lookup u_model_lookup (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .mem_rst_n      (core_mem_rst_n),
    .mdl_slot       (mdl_slot),
    .mdl_req_valid  (mdl_req_valid),
    .mdl_req_data   (mdl_req_data),
    .mdl_rsp_valid  (mdl_rsp_valid),
    .mdl_rsp_data   (mdl_rsp_data),
    .mdl_acc_valid  (mdl_acc_valid),
    .mdl_acc_write  (mdl_acc_write),
    .mdl_acc_addr   (mdl_acc_addr),
    .mdl_acc_wdata  (mdl_acc_wdata),
    .mdl_acc_done   (mdl_acc_done),
    .mdl_acc_rdata  (mdl_acc_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_inv       (bist_inv),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .bist_pass_model(bist_pass_model),
    .bist_sig_model (bist_sig_model),
    .lookup_idle    (lookup_idle)
  );

  // outputs
  mpc_nco_merge u_nco_merge (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (part_nco_valid),
    .in_data  (part_nco_data),
    .in_ready (part_nco_ready),
    .nco_valid(nco_valid),
    .nco_data (nco_data),
    .nco_ready(nco_ready),
    .nco_sent (nco_sent),
    .empty    (nco_empty)
  );

  mpc_est_merge u_est_merge (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (part_est_valid),
    .in_data  (part_est_data),
    .in_ready (part_est_ready),
    .est_valid(est_valid),
    .est_data (est_data),
    .est_ready(est_ready),
    .est_sent (est_sent),
    .empty    (est_empty)
  );

  // control, ring, TAP and BIST
  assign bist_drained = (&bist_idle) && (&slice_empty) && nco_empty && est_empty && lookup_idle;

  mpc_ctrl u_ctrl (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_mem_rst_n (core_mem_rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .part_ready     (part_ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .part_capture   (part_capture),
    .part_upper     (part_upper),
    .part_rdata     (column_rdata),
    .mdl_acc_valid  (mdl_acc_valid),
    .mdl_acc_write  (mdl_acc_write),
    .mdl_acc_addr   (mdl_acc_addr),
    .mdl_acc_wdata  (mdl_acc_wdata),
    .mdl_acc_done   (mdl_acc_done),
    .model_capture  (model_capture),
    .model_upper    (model_upper),
    .model_rdata    (column_model_rdata),
    .nco_sent       (nco_sent),
    .est_sent       (est_sent),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_inv       (bist_inv),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .bist_sig_sel   (bist_sig_sel),
    .bist_pass_part (bist_pass_part),
    .bist_pass_model(bist_pass_model),
    .sig_model      (sig_model),
    .sig_upper      (sig_upper),
    .column_signature(column_signature),
    .bist_hold      (bist_hold),
    .bist_drained   (bist_drained)
  );

  // read-back, one column of two partitions and two models each
  for (genvar c = 0; c < 2; c++) begin : g_column
    mpc_readback u_readback (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .part_capture     (part_capture[c]),
      .part_upper       (part_upper),
      .part_rdata_lower (cfg_rdata[64*c +: 64]),
      .part_rdata_upper (cfg_rdata[64*(c+2) +: 64]),
      .part_rdata       (column_rdata[64*c +: 64]),
      .model_capture    (model_capture[c]),
      .model_upper      (model_upper),
      .model_rdata_lower(mdl_acc_rdata[32*c +: 32]),
      .model_rdata_upper(mdl_acc_rdata[32*(c+2) +: 32]),
      .model_rdata      (column_model_rdata[32*c +: 32]),
      .sig_model        (sig_model),
      .sig_upper        (sig_upper),
      .sig_part_lower   (bist_sig_part[64*c +: 64]),
      .sig_part_upper   (bist_sig_part[64*(c+2) +: 64]),
      .sig_model_lower  (bist_sig_model[32*c +: 32]),
      .sig_model_upper  (bist_sig_model[32*(c+2) +: 32]),
      .signature        (column_signature[64*c +: 64])
    );
  end

  // every chain runs through a segment of the top's flops first, then one
  // chain of a partition; scan insertion places the segment between scan_in
  // and the latch
  for (genvar i = 0; i < 24; i++) begin : g_top_chain
    mpc_lockup u_scan_lockup (
      .d  (scan_in[i]),
      .clk(clk_core),
      .q  (chain_head[i])
    );
  end

  // the segments' functional toggling stays out of the partitions
  assign part_scan_in = {24{test_mode}} & chain_head;

endmodule
