module mpc_part #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        dump_valid,
  input  logic [95:0] dump_data,
  output logic        dump_ready,
  output logic        nco_valid,
  output logic [45:0] nco_data,
  input  logic        nco_ready,
  output logic        est_valid,
  output logic [61:0] est_data,
  input  logic        est_ready,
  input  logic        mdl_slot,
  output logic        mdl_req_valid,
  output logic [16:0] mdl_req_data,
  input  logic        mdl_rsp_valid,
  input  logic [39:0] mdl_rsp_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_done,
  output logic [63:0] cfg_rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_inv,
  input  logic [1:0]  bist_bg,
  input  logic        bist_clear,
  input  logic [1:0]  bist_sig_sel,
  output logic [2:0]  bist_pass,
  output logic [63:0] bist_sig,
  output logic        bist_idle
);

  logic                  clk;
  logic                  mem_rst_n;
  logic                  rst_n;

  logic                  sh_cfg_req;
  logic                  sh_cfg_write;
  logic [8:0]            sh_cfg_addr;
  logic [63:0]           sh_cfg_wdata;
  logic                  sh_cfg_done;
  logic [63:0]           sh_cfg_rdata;
  logic                  ms_cfg_req;
  logic                  ms_cfg_write;
  logic [7:0]            ms_cfg_addr;
  logic [63:0]           ms_cfg_wdata;
  logic                  ms_cfg_done;
  logic [63:0]           ms_cfg_rdata;
  logic                  lf_cfg_req;
  logic                  lf_cfg_write;
  logic [7:0]            lf_cfg_addr;
  logic [63:0]           lf_cfg_wdata;
  logic                  lf_cfg_done;
  logic [63:0]           lf_cfg_rdata;
  logic [127:0]          gains;
  logic [35:0]           blend;
  logic [3:0]            fold;
  logic [127:0]          chan_en;
  logic                  frame_error;
  logic                  est_drop;
  logic                  dump_done;

  logic                  post_ready;
  logic                  ctx_valid;
  logic [6:0]            ctx_channel;
  logic [1:0]            ctx_type;
  logic [7:0]            ctx_elev;
  logic [8:0]            ctx_azim;
  logic [9:0]            ctx_prompt_i;
  logic [9:0]            ctx_prompt_q;
  logic [LANES-1:0]      res_valid;
  logic [LANES*6-1:0]    res_shape;
  logic [LANES*20-1:0]   res_c_re;
  logic [LANES*20-1:0]   res_c_im;
  logic [LANES*12-1:0]   res_e;
  logic [LANES*13-1:0]   res_r_re;
  logic [LANES*13-1:0]   res_r_im;
  logic                  res_last;
  logic                  front_idle;
  logic                  back_idle;

  logic                  bist_en_q;
  logic                  bist_men_q;
  logic                  bist_wen_q;
  logic                  bist_ren_q;
  logic [8:0]            bist_addr_q;
  logic                  bist_inv_q;
  logic [1:0]            bist_bg_q;
  logic                  bist_clear_q;
  logic [1:0]            bist_sig_sel_q;
  logic [63:0]           bist_sig_q;
  logic                  bist_idle_q;
  logic                  sh_bist_pass;
  logic                  ms_bist_pass;
  logic                  lf_bist_pass;
  logic [63:0]           sh_bist_sig;
  logic [63:0]           ms_bist_sig;
  logic [63:0]           lf_bist_sig;
  logic [5:0]            lockup_q;

  assign clk = clk_core;

  mpc_part_reset u_reset (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .mem_rst_n (mem_rst_n),
    .rst_n     (rst_n)
  );

  mpc_part_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .sh_cfg_req  (sh_cfg_req),
    .sh_cfg_write(sh_cfg_write),
    .sh_cfg_addr (sh_cfg_addr),
    .sh_cfg_wdata(sh_cfg_wdata),
    .sh_cfg_done (sh_cfg_done),
    .sh_cfg_rdata(sh_cfg_rdata),
    .ms_cfg_req  (ms_cfg_req),
    .ms_cfg_write(ms_cfg_write),
    .ms_cfg_addr (ms_cfg_addr),
    .ms_cfg_wdata(ms_cfg_wdata),
    .ms_cfg_done (ms_cfg_done),
    .ms_cfg_rdata(ms_cfg_rdata),
    .lf_cfg_req  (lf_cfg_req),
    .lf_cfg_write(lf_cfg_write),
    .lf_cfg_addr (lf_cfg_addr),
    .lf_cfg_wdata(lf_cfg_wdata),
    .lf_cfg_done (lf_cfg_done),
    .lf_cfg_rdata(lf_cfg_rdata),
    .est_drop    (est_drop),
    .frame_error (frame_error),
    .dump_done   (dump_done),
    .gains       (gains),
    .blend       (blend),
    .fold        (fold),
    .chan_en     (chan_en)
  );

  // BIST command, once at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_inv_q <= 1'b0;
      bist_bg_q <= '0;
      bist_clear_q <= 1'b0;
      bist_sig_sel_q <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_inv_q <= bist_inv;
      bist_bg_q <= bist_bg;
      bist_clear_q <= bist_clear;
      bist_sig_sel_q <= bist_sig_sel;
    end
  end

  mpc_front #(
    .LANES(LANES)
  ) u_front (
    .clk         (clk),
    .rst_n       (rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .dump_valid  (dump_valid),
    .dump_data   (dump_data),
    .dump_ready  (dump_ready),
    .chan_en     (chan_en),
    .frame_error (frame_error),
    .sh_cfg_req  (sh_cfg_req),
    .sh_cfg_write(sh_cfg_write),
    .sh_cfg_addr (sh_cfg_addr),
    .sh_cfg_wdata(sh_cfg_wdata),
    .sh_cfg_done (sh_cfg_done),
    .sh_cfg_rdata(sh_cfg_rdata),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_inv    (bist_inv_q),
    .bist_bg     (bist_bg_q),
    .bist_clear  (bist_clear_q),
    .sh_bist_pass(sh_bist_pass),
    .sh_bist_sig (sh_bist_sig),
    .post_ready  (post_ready),
    .ctx_valid   (ctx_valid),
    .ctx_channel (ctx_channel),
    .ctx_type    (ctx_type),
    .ctx_elev    (ctx_elev),
    .ctx_azim    (ctx_azim),
    .ctx_prompt_i(ctx_prompt_i),
    .ctx_prompt_q(ctx_prompt_q),
    .res_valid   (res_valid),
    .res_shape   (res_shape),
    .res_c_re    (res_c_re),
    .res_c_im    (res_c_im),
    .res_e       (res_e),
    .res_r_re    (res_r_re),
    .res_r_im    (res_r_im),
    .res_last    (res_last),
    .front_idle  (front_idle)
  );

  mpc_back #(
    .LANES(LANES)
  ) u_back (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_rst_n    (mem_rst_n),
    .scan_en      (scan_en),
    .ctx_valid    (ctx_valid),
    .ctx_channel  (ctx_channel),
    .ctx_type     (ctx_type),
    .ctx_elev     (ctx_elev),
    .ctx_azim     (ctx_azim),
    .ctx_prompt_i (ctx_prompt_i),
    .ctx_prompt_q (ctx_prompt_q),
    .res_valid    (res_valid),
    .res_shape    (res_shape),
    .res_c_re     (res_c_re),
    .res_c_im     (res_c_im),
    .res_e        (res_e),
    .res_r_re     (res_r_re),
    .res_r_im     (res_r_im),
    .res_last     (res_last),
    .post_ready   (post_ready),
    .gains        (gains),
    .blend        (blend),
    .fold         (fold),
    .mdl_slot     (mdl_slot),
    .mdl_req_valid(mdl_req_valid),
    .mdl_req_data (mdl_req_data),
    .mdl_rsp_valid(mdl_rsp_valid),
    .mdl_rsp_data (mdl_rsp_data),
    .nco_valid    (nco_valid),
    .nco_data     (nco_data),
    .nco_ready    (nco_ready),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .est_drop     (est_drop),
    .dump_done    (dump_done),
    .ms_cfg_req   (ms_cfg_req),
    .ms_cfg_write (ms_cfg_write),
    .ms_cfg_addr  (ms_cfg_addr),
    .ms_cfg_wdata (ms_cfg_wdata),
    .ms_cfg_done  (ms_cfg_done),
    .ms_cfg_rdata (ms_cfg_rdata),
    .lf_cfg_req   (lf_cfg_req),
    .lf_cfg_write (lf_cfg_write),
    .lf_cfg_addr  (lf_cfg_addr),
    .lf_cfg_wdata (lf_cfg_wdata),
    .lf_cfg_done  (lf_cfg_done),
    .lf_cfg_rdata (lf_cfg_rdata),
    .bist_en      (bist_en_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_inv     (bist_inv_q),
    .bist_bg      (bist_bg_q),
    .bist_clear   (bist_clear_q),
    .ms_bist_pass (ms_bist_pass),
    .ms_bist_sig  (ms_bist_sig),
    .lf_bist_pass (lf_bist_pass),
    .lf_bist_sig  (lf_bist_sig),
    .back_idle    (back_idle)
  );

  // BIST results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sig_q <= '0;
      bist_idle_q <= 1'b0;
    end else begin
      case (bist_sig_sel_q)
        2'd0: bist_sig_q <= sh_bist_sig;
        2'd1: bist_sig_q <= ms_bist_sig;
        2'd2: bist_sig_q <= lf_bist_sig;
        default: bist_sig_q <= '0;
      endcase
      bist_idle_q <= front_idle && back_idle;
    end
  end

  assign bist_pass = {lf_bist_pass, ms_bist_pass, sh_bist_pass};
  assign bist_sig = bist_sig_q;
  assign bist_idle = bist_idle_q;

  // Each chain ends in a latch open while clk_core is low. Scan insertion
  // places the chain between scan_in and the latch.
  for (genvar i = 0; i < 6; i++) begin : g_scan
    mpc_lockup u_lockup (
      .d  (scan_in[i]),
      .clk(clk),
      .q  (lockup_q[i])
    );

    assign scan_out[i] = test_mode && lockup_q[i];
  end

endmodule
