module mpc_bist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        start_req,
  input  logic        start_run,
  input  logic [1:0]  start_bg,
  input  logic [3:0]  start_sel,
  output logic        start_ack,
  output logic        bist_hold,
  input  logic        bist_drained,
  input  logic        memory_idle,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_inv,
  output logic [1:0]  bist_bg,
  output logic        bist_clear,
  output logic [1:0]  bist_sig_sel,
  output logic        sig_model,
  output logic [1:0]  sig_index,
  input  logic [15:0] pass_flags,
  output logic        busy,
  output logic        done,
  output logic        pass
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    FLUSH,
    LEAVE
  } state_t;

  state_t      state_q;
  logic        req_core;
  logic        ack_q;
  logic        armed_q;
  logic        taken;
  logic        busy_q;
  logic        done_q;
  logic        pass_q;
  logic        hold_q;
  logic [1:0]  bg_q;
  logic [1:0]  sig_sel_q;
  logic        sig_model_q;
  logic [1:0]  sig_index_q;
  logic [2:0]  count_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  addr_q;
  logic        en_q;
  logic        clear_q;
  logic        inv_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        drained_q;
  logic        settled;
  logic        enter_now;
  logic        leave_now;
  logic        single;
  logic        down;
  logic        last_address;
  logic        address_done;
  logic        turn;
  logic        march_end;
  logic [2:0]  next_element;
  logic        next_phase;
  logic        next_men;
  logic        next_wen;
  logic        next_ren;

  // start from the TAP
  // the request synchronizer has no reset, so it follows the request through
  // a core reset; the sequencer arms on the first edge after mem_rst_n rises
  // that sees the request low, and a request still up from before the reset
  // is acknowledged without effect, so the TAP side is not left waiting
  mpc_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (start_req),
    .q    (req_core)
  );

  assign taken = req_core && !ack_q && armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_core) begin
      armed_q <= 1'b1;
    end
  end

  assign start_ack = ack_q;

  // signature select, macro 3p + k or 12 + m
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_sel_q <= '0;
      sig_model_q <= 1'b0;
      sig_index_q <= '0;
    end else if (taken) begin
      sig_model_q <= start_sel[3:2] == 2'b11;
      case (start_sel)
        4'd0, 4'd1, 4'd2: sig_index_q <= 2'd0;
        4'd3, 4'd4, 4'd5: sig_index_q <= 2'd1;
        4'd6, 4'd7, 4'd8: sig_index_q <= 2'd2;
        4'd9, 4'd10, 4'd11: sig_index_q <= 2'd3;
        default: sig_index_q <= start_sel[1:0];
      endcase
      case (start_sel)
        4'd1, 4'd4, 4'd7, 4'd10: sig_sel_q <= 2'd1;
        4'd2, 4'd5, 4'd8, 4'd11: sig_sel_q <= 2'd2;
        default: sig_sel_q <= 2'd0;
      endcase
    end
  end

  // march order
  assign single = element_q == 3'd0 || element_q == 3'd5;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = down ? addr_q == 9'd0 : addr_q == 9'd511;
  assign address_done = single || phase_q;
  assign turn = element_q == 3'd2 || element_q == 3'd4;
  assign march_end = address_done && last_address && element_q == 3'd5;
  assign settled = drained_q && memory_idle;
  assign enter_now = state_q == DRAIN && settled && count_q == 3'd3;
  assign leave_now = state_q == FLUSH && count_q == 3'd7;

  always_comb begin
    next_element = element_q;
    next_phase = 1'b0;
    if (state_q == ENTER) begin
      next_element = 3'd0;
    end else if (!address_done) begin
      next_phase = 1'b1;
    end else if (last_address) begin
      next_element = element_q + 3'd1;
    end
  end

  assign next_men = (state_q == ENTER && count_q == 3'd1) || (state_q == RUN && !march_end);
  assign next_wen = next_men && (next_element == 3'd0 || next_phase);
  assign next_ren = next_men && next_element != 3'd0 && !next_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      drained_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      hold_q <= 1'b0;
      bg_q <= '0;
      count_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      addr_q <= '0;
      clear_q <= 1'b0;
      inv_q <= 1'b0;
    end else begin
      drained_q <= bist_drained;
      clear_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (taken && start_run) begin
            state_q <= DRAIN;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            pass_q <= 1'b0;
            hold_q <= 1'b1;
            bg_q <= start_bg;
            count_q <= '0;
          end
        end

        // drained for four cycles in a row, to cover a beat passing between
        // two registered idle flags
        DRAIN: begin
          if (!settled) begin
            count_q <= '0;
          end else if (enter_now) begin
            state_q <= ENTER;
            clear_q <= 1'b1;
            count_q <= '0;
          end else begin
            count_q <= count_q + 3'd1;
          end
        end

        // two idle cycles after the port switch, before the first write
        ENTER: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'd1) begin
            state_q <= RUN;
            element_q <= '0;
            phase_q <= 1'b0;
            addr_q <= '0;
            inv_q <= 1'b0;
          end
        end

        RUN: begin
          if (march_end) begin
            state_q <= FLUSH;
            count_q <= '0;
          end else begin
            element_q <= next_element;
            phase_q <= next_phase;
            if (address_done && !(last_address && turn)) begin
              addr_q <= down ? addr_q - 9'd1 : addr_q + 9'd1;
            end
            inv_q <= next_element != 3'd0 && next_element != 3'd5 && (next_phase ^ !next_element[0]);
          end
        end

        // the last reads are compared about six cycles after they leave here
        // (boundary register, collar, macro, compare, pass flag), so the port
        // stays in BIST mode for eight more
        FLUSH: begin
          count_q <= count_q + 3'd1;
          if (leave_now) begin
            state_q <= LEAVE;
            count_q <= '0;
          end
        end

        LEAVE: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'd3) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            pass_q <= &pass_flags;
            hold_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // port select, cleared synchronously so that under a core reset it falls a
  // cycle after the macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else if (enter_now) begin
      en_q <= 1'b1;
    end else if (leave_now) begin
      en_q <= 1'b0;
    end
  end

  // macro enables
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= next_men;
      wen_q <= next_wen;
      ren_q <= next_ren;
    end
  end

  assign bist_hold = hold_q;
  assign bist_en = en_q;
  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = addr_q;
  assign bist_inv = inv_q;
  assign bist_bg = bg_q;
  assign bist_clear = clear_q;
  assign bist_sig_sel = sig_sel_q;
  assign sig_model = sig_model_q;
  assign sig_index = sig_index_q;
  assign busy = busy_q;
  assign done = done_q;
  assign pass = pass_q;

  // no operation in the cycles before, of and after a port switch
  property switch_idle_before;
    @(posedge clk) disable iff (!rst_n)
      bist_en != $past(bist_en) |-> !bist_men && !$past(bist_men);
  endproperty

  property switch_idle_after;
    @(posedge clk) disable iff (!rst_n)
      $past(bist_en) != $past(bist_en, 2) |-> !bist_men;
  endproperty

  assert property (switch_idle_before);
  assert property (switch_idle_after);

endmodule
