module mpc_ctrl (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_mem_rst_n,
  input  logic         clk_ring,
  input  logic         ring_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [3:0]   part_ready,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  output logic [1:0]   part_capture,
  output logic         part_upper,
  input  logic [127:0] part_rdata,
  output logic [3:0]   mdl_acc_valid,
  output logic         mdl_acc_write,
  output logic [8:0]   mdl_acc_addr,
  output logic [31:0]  mdl_acc_wdata,
  input  logic [3:0]   mdl_acc_done,
  output logic [1:0]   model_capture,
  output logic         model_upper,
  input  logic [63:0]  model_rdata,
  input  logic         nco_sent,
  input  logic         est_sent,
  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_inv,
  output logic [1:0]   bist_bg,
  output logic         bist_clear,
  output logic [1:0]   bist_sig_sel,
  input  logic [11:0]  bist_pass_part,
  input  logic [3:0]   bist_pass_model,
  output logic         sig_model,
  output logic         sig_upper,
  input  logic [127:0] column_signature,
  output logic         bist_hold,
  input  logic         bist_drained
);

  logic        core_up;
  logic        link_idle;
  logic        link_done;
  logic        access_ready;
  logic [63:0] read_data;
  logic        access_write;
  logic [15:0] access_addr;
  logic [63:0] access_data;
  logic        access_start;
  logic        access_done;
  logic [63:0] access_rdata;
  logic        memory_idle;
  logic        start_req;
  logic        start_run;
  logic [1:0]  start_bg;
  logic [3:0]  start_sel;
  logic        start_ack;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [1:0]  sig_index;
  logic [15:0] pass_flags;
  logic [63:0] signature;

  // register ring
  mpc_ring_node u_ring_node (
    .clk         (clk_ring),
    .rst_n       (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .core_up     (core_up),
    .link_idle   (link_idle),
    .link_done   (link_done),
    .read_data   (read_data),
    .access_ready(access_ready),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_data (access_data)
  );

  mpc_ring_bridge u_ring_bridge (
    .clk_ring    (clk_ring),
    .ring_rst_n  (ring_rst_n),
    .access_ready(access_ready),
    .link_idle   (link_idle),
    .link_done   (link_done),
    .core_up     (core_up),
    .read_data   (read_data),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .access_start(access_start),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  // register access
  mpc_reg_access u_reg_access (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_data),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .part_ready   (part_ready),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .part_capture (part_capture),
    .part_upper   (part_upper),
    .part_rdata   (part_rdata),
    .mdl_acc_valid(mdl_acc_valid),
    .mdl_acc_write(mdl_acc_write),
    .mdl_acc_addr (mdl_acc_addr),
    .mdl_acc_wdata(mdl_acc_wdata),
    .mdl_acc_done (mdl_acc_done),
    .model_capture(model_capture),
    .model_upper  (model_upper),
    .model_rdata  (model_rdata),
    .nco_sent     (nco_sent),
    .est_sent     (est_sent),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .memory_idle  (memory_idle)
  );

  // test access port
  mpc_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .start_req (start_req),
    .start_run (start_run),
    .start_bg  (start_bg),
    .start_sel (start_sel),
    .start_ack (start_ack),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_pass (bist_pass),
    .pass_flags(pass_flags),
    .signature (signature)
  );

  // memory BIST
  mpc_bist_seq u_bist_seq (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .mem_rst_n   (core_mem_rst_n),
    .start_req   (start_req),
    .start_run   (start_run),
    .start_bg    (start_bg),
    .start_sel   (start_sel),
    .start_ack   (start_ack),
    .bist_hold   (bist_hold),
    .bist_drained(bist_drained),
    .memory_idle (memory_idle),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_inv    (bist_inv),
    .bist_bg     (bist_bg),
    .bist_clear  (bist_clear),
    .bist_sig_sel(bist_sig_sel),
    .sig_model   (sig_model),
    .sig_index   (sig_index),
    .pass_flags  (pass_flags),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass)
  );

  // macro 3p + k is pass flag 3p + k, and model m is flag 12 + m
  assign pass_flags = {bist_pass_model, bist_pass_part};
  // each column registers the signature of its partitions and models
  assign sig_upper = sig_index[1];
  assign signature = column_signature[64*sig_index[0] +: 64];

endmodule
