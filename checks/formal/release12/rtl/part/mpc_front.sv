module mpc_front #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_rst_n,
  input  logic                scan_en,
  input  logic                dump_valid,
  input  logic [95:0]         dump_data,
  output logic                dump_ready,
  input  logic [127:0]        chan_en,
  output logic                frame_error,
  input  logic                sh_cfg_req,
  input  logic                sh_cfg_write,
  input  logic [8:0]          sh_cfg_addr,
  input  logic [63:0]         sh_cfg_wdata,
  output logic                sh_cfg_done,
  output logic [63:0]         sh_cfg_rdata,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_inv,
  input  logic [1:0]          bist_bg,
  input  logic                bist_clear,
  output logic                sh_bist_pass,
  output logic [63:0]         sh_bist_sig,
  input  logic                post_ready,
  output logic                ctx_valid,
  output logic [6:0]          ctx_channel,
  output logic [1:0]          ctx_type,
  output logic [7:0]          ctx_elev,
  output logic [8:0]          ctx_azim,
  output logic [9:0]          ctx_prompt_i,
  output logic [9:0]          ctx_prompt_q,
  output logic [LANES-1:0]    res_valid,
  output logic [LANES*6-1:0]  res_shape,
  output logic [LANES*20-1:0] res_c_re,
  output logic [LANES*20-1:0] res_c_im,
  output logic [LANES*12-1:0] res_e,
  output logic [LANES*13-1:0] res_r_re,
  output logic [LANES*13-1:0] res_r_im,
  output logic                res_last,
  output logic                front_idle
);

  logic                 head_valid;
  logic [80:0]          head_data;
  logic                 head_pop;
  logic                 fifo_empty;
  logic                 release_bank;
  logic [1:0]           bank_full;
  logic                 project_sel;
  logic [639:0]         bank_taps;
  logic [3:0]           bank_type;
  logic [3:0]           prompt_index;
  logic                 banks_idle;
  logic [3:0]           tap_index_b;
  logic [3:0]           tap_index_c;
  logic                 prompt_window;
  logic [19:0]          tap;
  logic                 read_req;
  logic [8:0]           read_addr;
  logic [63:0]          coef_word;
  logic [LANES-1:0]     coef_step;
  logic                 first_step;
  logic [7:0]           first_coef;
  logic                 reader_idle;
  logic                 sum_first;
  logic [LANES-1:0]     sum_en;
  logic                 sequencer_idle;

  mpc_dump_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .dump_valid(dump_valid),
    .dump_data (dump_data),
    .dump_ready(dump_ready),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_pop  (head_pop),
    .empty     (fifo_empty)
  );

  mpc_dump_banks u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .chan_en     (chan_en),
    .frame_error (frame_error),
    .release_bank(release_bank),
    .bank_full   (bank_full),
    .project_sel (project_sel),
    .bank_taps   (bank_taps),
    .bank_type   (bank_type),
    .prompt_index(prompt_index),
    .ctx_channel (ctx_channel),
    .ctx_type    (ctx_type),
    .ctx_elev    (ctx_elev),
    .ctx_azim    (ctx_azim),
    .idle        (banks_idle)
  );

  mpc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .post_ready      (post_ready),
    .bank_full       (bank_full),
    .project_sel     (project_sel),
    .bank_type       (bank_type),
    .release_bank    (release_bank),
    .tap_index_b     (tap_index_b),
    .tap_index_c     (tap_index_c),
    .prompt_window   (prompt_window),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .coef_step       (coef_step),
    .first_step      (first_step),
    .sum_first       (sum_first),
    .sum_en          (sum_en),
    .ctx_valid       (ctx_valid),
    .res_valid       (res_valid),
    .res_shape       (res_shape),
    .res_last        (res_last),
    .idle            (sequencer_idle)
  );

  mpc_tap_mux u_tap_mux (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank_taps    (bank_taps),
    .project_sel  (project_sel),
    .tap_index_b  (tap_index_b),
    .tap_index_c  (tap_index_c),
    .prompt_window(prompt_window),
    .prompt_index (prompt_index),
    .tap          (tap),
    .prompt_i     (ctx_prompt_i),
    .prompt_q     (ctx_prompt_q)
  );

  mpc_shape_reader #(
    .LANES(LANES)
  ) u_shape_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_rst_n       (mem_rst_n),
    .scan_en         (scan_en),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .sh_cfg_req      (sh_cfg_req),
    .sh_cfg_write    (sh_cfg_write),
    .sh_cfg_addr     (sh_cfg_addr),
    .sh_cfg_wdata    (sh_cfg_wdata),
    .sh_cfg_done     (sh_cfg_done),
    .sh_cfg_rdata    (sh_cfg_rdata),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_inv        (bist_inv),
    .bist_bg         (bist_bg),
    .bist_clear      (bist_clear),
    .sh_bist_pass    (sh_bist_pass),
    .sh_bist_sig     (sh_bist_sig),
    .coef_word       (coef_word),
    .first_step      (first_step),
    .tap_index_c     (tap_index_c[2:0]),
    .first_coef      (first_coef),
    .idle            (reader_idle)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mpc_lane #(
      .EARLY(j)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .coef_word    (coef_word),
      .coef_step    (coef_step[j]),
      .tap_index_c  (tap_index_c[2:0]),
      .tap          (tap),
      .first_coef   (first_coef),
      .sum_first    (sum_first),
      .sum_en       (sum_en[j]),
      .c_re         (res_c_re[20*j +: 20]),
      .c_im         (res_c_im[20*j +: 20]),
      .e            (res_e[12*j +: 12]),
      .r_re         (res_r_re[13*j +: 13]),
      .r_im         (res_r_im[13*j +: 13])
    );
  end

  assign front_idle = fifo_empty && banks_idle && sequencer_idle && reader_idle;

endmodule
