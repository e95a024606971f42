module mpc_back #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_rst_n,
  input  logic                scan_en,
  input  logic                ctx_valid,
  input  logic [6:0]          ctx_channel,
  input  logic [1:0]          ctx_type,
  input  logic [7:0]          ctx_elev,
  input  logic [8:0]          ctx_azim,
  input  logic [9:0]          ctx_prompt_i,
  input  logic [9:0]          ctx_prompt_q,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*6-1:0]  res_shape,
  input  logic [LANES*20-1:0] res_c_re,
  input  logic [LANES*20-1:0] res_c_im,
  input  logic [LANES*12-1:0] res_e,
  input  logic [LANES*13-1:0] res_r_re,
  input  logic [LANES*13-1:0] res_r_im,
  input  logic                res_last,
  output logic                post_ready,
  input  logic [127:0]        gains,
  input  logic [35:0]         blend,
  input  logic [3:0]          fold,
  input  logic                mdl_slot,
  output logic                mdl_req_valid,
  output logic [16:0]         mdl_req_data,
  input  logic                mdl_rsp_valid,
  input  logic [39:0]         mdl_rsp_data,
  output logic                nco_valid,
  output logic [45:0]         nco_data,
  input  logic                nco_ready,
  output logic                est_valid,
  output logic [61:0]         est_data,
  input  logic                est_ready,
  output logic                est_drop,
  output logic                dump_done,
  input  logic                ms_cfg_req,
  input  logic                ms_cfg_write,
  input  logic [7:0]          ms_cfg_addr,
  input  logic [63:0]         ms_cfg_wdata,
  output logic                ms_cfg_done,
  output logic [63:0]         ms_cfg_rdata,
  input  logic                lf_cfg_req,
  input  logic                lf_cfg_write,
  input  logic [7:0]          lf_cfg_addr,
  input  logic [63:0]         lf_cfg_wdata,
  output logic                lf_cfg_done,
  output logic [63:0]         lf_cfg_rdata,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_inv,
  input  logic [1:0]          bist_bg,
  input  logic                bist_clear,
  output logic                ms_bist_pass,
  output logic [63:0]         ms_bist_sig,
  output logic                lf_bist_pass,
  output logic [63:0]         lf_bist_sig,
  output logic                back_idle
);

  // dump contexts, kept until the dump is done
  logic        write_entry_q;
  logic        read_entry_q;
  logic [1:0]  count_q;
  logic [1:0]  context_clk;
  logic [6:0]  entry_channel [2];
  logic [1:0]  entry_type [2];
  logic [9:0]  entry_prompt_i [2];
  logic [9:0]  entry_prompt_q [2];
  logic        take;
  logic        context_valid;

  // model lookup
  logic        slot_q;
  logic        request_pending_q;
  logic [16:0] request_hold_q;
  logic        request_valid_q;
  logic [16:0] request_data_q;
  logic        response_wait_q;
  logic        response_valid_q;
  logic [39:0] prior_q;
  logic        prior_valid_q;
  logic        request_load;
  logic        hold_clk;
  logic        request_clk;
  logic        prior_clk;
  logic        ms_done;

  // One prior serves the oldest dump. The next dump's lookup waits until the
  // state update of the dump in post-processing has used its prior, and the
  // request register may load only on the edge after the registered slot.
  assign request_load = slot_q && request_pending_q && !prior_valid_q;

  for (genvar i = 0; i < 2; i++) begin : g_context
    logic [6:0]  channel_q;
    logic [1:0]  type_q;
    logic [9:0]  prompt_i_q;
    logic [9:0]  prompt_q_q;

    mpc_cg u_context_cg (
      .clk    (clk),
      .en     (ctx_valid && (write_entry_q == 1'(i))),
      .test_en(scan_en),
      .gclk   (context_clk[i])
    );

    always_ff @(posedge context_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        channel_q <= '0;
        type_q <= '0;
        prompt_i_q <= '0;
        prompt_q_q <= '0;
      end else begin
        channel_q <= ctx_channel;
        type_q <= ctx_type;
        prompt_i_q <= ctx_prompt_i;
        prompt_q_q <= ctx_prompt_q;
      end
    end

    assign entry_channel[i] = channel_q;
    assign entry_type[i] = type_q;
    assign entry_prompt_i[i] = prompt_i_q;
    assign entry_prompt_q[i] = prompt_q_q;
  end

  assign context_valid = (count_q != 2'd0) && prior_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry_q <= 1'b0;
      read_entry_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (ctx_valid) begin
        write_entry_q <= !write_entry_q;
      end
      if (dump_done) begin
        read_entry_q <= !read_entry_q;
      end
      if (ctx_valid && !dump_done) begin
        count_q <= count_q + 2'd1;
      end else if (dump_done && !ctx_valid) begin
        count_q <= count_q - 2'd1;
      end
    end
  end

  // request held until the slot
  mpc_cg u_hold_cg (
    .clk    (clk),
    .en     (ctx_valid),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_hold_q <= '0;
    end else begin
      request_hold_q <= {ctx_elev, ctx_azim};
    end
  end

  mpc_cg u_request_cg (
    .clk    (clk),
    .en     (request_load),
    .test_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data_q <= '0;
    end else begin
      request_data_q <= request_hold_q;
    end
  end

  mpc_cg u_prior_cg (
    .clk    (clk),
    .en     (mdl_rsp_valid),
    .test_en(scan_en),
    .gclk   (prior_clk)
  );

  always_ff @(posedge prior_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_q <= '0;
    end else begin
      prior_q <= mdl_rsp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      request_pending_q <= 1'b0;
      request_valid_q <= 1'b0;
      response_wait_q <= 1'b0;
      response_valid_q <= 1'b0;
      prior_valid_q <= 1'b0;
    end else begin
      slot_q <= mdl_slot;
      request_valid_q <= request_load;
      response_valid_q <= mdl_rsp_valid;
      if (ctx_valid) begin
        request_pending_q <= 1'b1;
      end else if (request_load) begin
        request_pending_q <= 1'b0;
      end
      if (request_load) begin
        response_wait_q <= 1'b1;
      end else if (mdl_rsp_valid) begin
        response_wait_q <= 1'b0;
      end
      if (mdl_rsp_valid) begin
        prior_valid_q <= 1'b1;
      end else if (ms_done) begin
        prior_valid_q <= 1'b0;
      end
    end
  end

  assign mdl_req_valid = request_valid_q;
  assign mdl_req_data = request_data_q;

  // selector
  logic        fit_valid;
  logic        fit_none;
  logic [5:0]  fit_shape;
  logic [18:0] fit_c0_re;
  logic [18:0] fit_c0_im;
  logic [11:0] fit_e0;
  logic [18:0] fit_ck_re;
  logic [18:0] fit_ck_im;
  logic [11:0] fit_ek;
  logic [12:0] fit_rk_re;
  logic [12:0] fit_rk_im;
  logic        select_idle;

  mpc_fit_select #(
    .LANES(LANES)
  ) u_fit_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_shape  (res_shape),
    .res_c_re   (res_c_re),
    .res_c_im   (res_c_im),
    .res_e      (res_e),
    .res_r_re   (res_r_re),
    .res_r_im   (res_r_im),
    .res_last   (res_last),
    .fit_valid  (fit_valid),
    .fit_take   (take),
    .fit_none   (fit_none),
    .fit_shape  (fit_shape),
    .fit_c0_re  (fit_c0_re),
    .fit_c0_im  (fit_c0_im),
    .fit_e0     (fit_e0),
    .fit_ck_re  (fit_ck_re),
    .fit_ck_im  (fit_ck_im),
    .fit_ek     (fit_ek),
    .fit_rk_re  (fit_rk_re),
    .fit_rk_im  (fit_rk_im),
    .select_idle(select_idle)
  );

  // post-processing
  logic        ms_start;
  logic [6:0]  ms_channel;
  logic        ms_weak;
  logic [11:0] ms_amplitude;
  logic [5:0]  ms_delay;
  logic [15:0] ms_error;
  logic [39:0] ms_prior;
  logic [15:0] ms_weights;
  logic        ms_smoothed_done;
  logic [15:0] ms_smoothed;
  logic        ms_busy;
  logic        lf_start;
  logic [6:0]  lf_channel;
  logic [15:0] lf_phase;
  logic [15:0] lf_correction;
  logic        lf_fold;
  logic [31:0] lf_gain;
  logic        lf_done;
  logic [31:0] lf_nco_word;
  logic        lf_busy;
  logic        nco_push;
  logic [45:0] nco_word;
  logic        nco_empty;
  logic        est_push;
  logic [61:0] est_word;
  logic        est_in_ready;
  logic        post_busy;

  mpc_post u_post (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fit_valid       (fit_valid),
    .fit_none        (fit_none),
    .fit_shape       (fit_shape),
    .fit_c0_re       (fit_c0_re),
    .fit_c0_im       (fit_c0_im),
    .fit_e0          (fit_e0),
    .fit_ck_re       (fit_ck_re),
    .fit_ck_im       (fit_ck_im),
    .fit_ek          (fit_ek),
    .fit_rk_re       (fit_rk_re),
    .fit_rk_im       (fit_rk_im),
    .context_valid   (context_valid),
    .context_channel (entry_channel[read_entry_q]),
    .context_type    (entry_type[read_entry_q]),
    .context_prompt_i(entry_prompt_i[read_entry_q]),
    .context_prompt_q(entry_prompt_q[read_entry_q]),
    .context_prior   (prior_q),
    .take            (take),
    .gains           (gains),
    .blend           (blend),
    .fold            (fold),
    .ms_start        (ms_start),
    .ms_channel      (ms_channel),
    .ms_weak         (ms_weak),
    .ms_amplitude    (ms_amplitude),
    .ms_delay        (ms_delay),
    .ms_error        (ms_error),
    .ms_prior        (ms_prior),
    .ms_weights      (ms_weights),
    .ms_done         (ms_done),
    .ms_smoothed_done(ms_smoothed_done),
    .ms_smoothed     (ms_smoothed),
    .lf_start        (lf_start),
    .lf_channel      (lf_channel),
    .lf_phase        (lf_phase),
    .lf_correction   (lf_correction),
    .lf_fold         (lf_fold),
    .lf_gain         (lf_gain),
    .lf_done         (lf_done),
    .lf_nco_word     (lf_nco_word),
    .nco_push        (nco_push),
    .nco_word        (nco_word),
    .nco_ready       (nco_empty),
    .est_push        (est_push),
    .est_word        (est_word),
    .est_ready       (est_in_ready),
    .est_drop        (est_drop),
    .dump_done       (dump_done),
    .busy            (post_busy)
  );

  // multipath state
  logic        ms_mem_men;
  logic        ms_mem_wen;
  logic        ms_mem_ren;
  logic [7:0]  ms_mem_addr;
  logic [63:0] ms_mem_din;
  logic [63:0] ms_mem_dout;

  mpc_mp_state u_mp_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_rst_n    (mem_rst_n),
    .scan_en      (scan_en),
    .start        (ms_start),
    .channel      (ms_channel),
    .weak_dump    (ms_weak),
    .amplitude    (ms_amplitude),
    .delay        (ms_delay),
    .error        (ms_error),
    .prior        (ms_prior),
    .weights      (ms_weights),
    .done         (ms_done),
    .smoothed_done(ms_smoothed_done),
    .smoothed     (ms_smoothed),
    .cfg_req      (ms_cfg_req),
    .cfg_write    (ms_cfg_write),
    .cfg_addr     (ms_cfg_addr),
    .cfg_wdata    (ms_cfg_wdata),
    .cfg_done     (ms_cfg_done),
    .cfg_rdata    (ms_cfg_rdata),
    .mem_men      (ms_mem_men),
    .mem_wen      (ms_mem_wen),
    .mem_ren      (ms_mem_ren),
    .mem_addr     (ms_mem_addr),
    .mem_din      (ms_mem_din),
    .mem_dout     (ms_mem_dout),
    .busy         (ms_busy)
  );

  mpc_sram_256x64 u_mp_state_mem (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (ms_mem_men),
    .wen       (ms_mem_wen),
    .ren       (ms_mem_ren),
    .addr      (ms_mem_addr),
    .din       (ms_mem_din),
    .dout      (ms_mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clear(bist_clear),
    .bist_pass (ms_bist_pass),
    .bist_sig  (ms_bist_sig)
  );

  // loop filter
  logic        lf_mem_men;
  logic        lf_mem_wen;
  logic        lf_mem_ren;
  logic [7:0]  lf_mem_addr;
  logic [63:0] lf_mem_din;
  logic [63:0] lf_mem_dout;

  mpc_loop_filter u_loop_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .scan_en   (scan_en),
    .start     (lf_start),
    .channel   (lf_channel),
    .phase     (lf_phase),
    .correction(lf_correction),
    .fold      (lf_fold),
    .gain      (lf_gain),
    .done      (lf_done),
    .nco_word  (lf_nco_word),
    .cfg_req   (lf_cfg_req),
    .cfg_write (lf_cfg_write),
    .cfg_addr  (lf_cfg_addr),
    .cfg_wdata (lf_cfg_wdata),
    .cfg_done  (lf_cfg_done),
    .cfg_rdata (lf_cfg_rdata),
    .mem_men   (lf_mem_men),
    .mem_wen   (lf_mem_wen),
    .mem_ren   (lf_mem_ren),
    .mem_addr  (lf_mem_addr),
    .mem_din   (lf_mem_din),
    .mem_dout  (lf_mem_dout),
    .busy      (lf_busy)
  );

  mpc_sram_256x64 u_loop_mem (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (lf_mem_men),
    .wen       (lf_mem_wen),
    .ren       (lf_mem_ren),
    .addr      (lf_mem_addr),
    .din       (lf_mem_din),
    .dout      (lf_mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clear(bist_clear),
    .bist_pass (lf_bist_pass),
    .bist_sig  (lf_bist_sig)
  );

  // NCO register at the port, loaded only when empty
  logic        nco_valid_q;
  logic [45:0] nco_data_q;
  logic        nco_clk;

  assign nco_empty = !nco_valid_q;

  mpc_cg u_nco_cg (
    .clk    (clk),
    .en     (nco_push),
    .test_en(scan_en),
    .gclk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_data_q <= '0;
    end else begin
      nco_data_q <= nco_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid_q <= 1'b0;
    end else if (nco_push) begin
      nco_valid_q <= 1'b1;
    end else if (nco_ready) begin
      nco_valid_q <= 1'b0;
    end
  end

  assign nco_valid = nco_valid_q;
  assign nco_data = nco_data_q;

  // two-entry estimate buffer
  mpc_skid #(
    .WIDTH(62)
  ) u_est_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (est_push),
    .in_data  (est_word),
    .in_ready (est_in_ready),
    .out_valid(est_valid),
    .out_data (est_data),
    .out_ready(est_ready)
  );

  // Two dumps are held at most, one in selection and one in post-processing.
  // A dump counts from its context, which the front end sends in round 0,
  // long before it can start another dump.
  logic post_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_ready_q <= 1'b0;
    end else begin
      post_ready_q <= count_q <= 2'd1;
    end
  end

  assign post_ready = post_ready_q;
  assign back_idle = (count_q == 2'd0) && !post_busy && !request_pending_q && !response_wait_q && select_idle && !ms_busy && !lf_busy && !nco_valid && !est_valid;

  // lookup round trip of 9 cycles
  a_lookup_round_trip : assert property (
    @(posedge clk) disable iff (!rst_n) $past(request_valid_q, 9) |-> response_valid_q
  );

  a_lookup_requested : assert property (
    @(posedge clk) disable iff (!rst_n) response_valid_q |-> $past(request_valid_q, 9)
  );

  // one lookup at a time
  a_context_room : assert property (
    @(posedge clk) disable iff (!rst_n) ctx_valid |-> (!request_pending_q && !response_wait_q && ((count_q != 2'd2) || dump_done))
  );

  // a push always finds the NCO register empty
  a_nco_room : assert property (
    @(posedge clk) disable iff (!rst_n) nco_push |-> !nco_valid_q
  );

endmodule
