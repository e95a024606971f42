module mpc_mp_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  channel,
  input  logic        weak_dump,
  input  logic [11:0] amplitude,
  input  logic [5:0]  delay,
  input  logic [15:0] error,
  input  logic [39:0] prior,
  input  logic [15:0] weights,
  output logic        done,
  output logic        smoothed_done,
  output logic [15:0] smoothed,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_done,
  output logic [63:0] cfg_rdata,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout,
  output logic        busy
);

  // states are named after the access on the macro pins in that cycle
  typedef enum logic [3:0] {
    IDLE,
    CFG_ACCESS,
    CFG_DATA,
    READ_STATE,
    CAPTURE,
    BLEND,
    READ_HISTORY,
    WRITE_STATE,
    HISTORY,
    WRITE_HISTORY
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        cfg_pending_q;
  logic        update_pending_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic        read_q;
  logic [63:0] dout_q;
  logic [1:0]  field_q;
  logic [3:0]  step_q;
  logic        done_q;
  logic        smoothed_done_q;
  logic        cfg_done_q;
  logic        men_next;
  logic        wen_next;
  logic        ren_next;
  logic [7:0]  addr_next;
  logic        din_load;
  logic [63:0] din_next;
  logic        dout_clk;
  logic        addr_clk;
  logic        din_clk;
  logic        blend_end;
  logic        field_end;
  logic [15:0] error_new_q;
  logic [63:0] history;

  // The state word stays in the read register through the blend. The data
  // pins, idle until the write, hold the two differences of the field in
  // their upper half and collect the new amplitude and delay. The history
  // word is read after the blend.
  assign history = {4'd0, amplitude, error, dout_q[31:0] + 32'd1};
  assign field_end = (state_q == BLEND) && (step_q == 4'd9);
  assign blend_end = field_end && (field_q == 2'd2);

  // Blend one field at a time, the error first so that the loop filter can
  // start on it: the differences in step 0, weight bits 7 to 0 in steps 1 to
  // 8 and the new value in step 9. A 16-bit difference is exact for the
  // 12-bit fields too, and one path serves all three.
  logic [15:0]        level;
  logic [15:0]        measured;
  logic [15:0]        modelled;
  logic [2:0]         bit_index;
  logic [7:0]         weight_measured;
  logic [7:0]         weight_modelled;
  logic signed [24:0] term_measured;
  logic signed [24:0] term_modelled;
  logic signed [24:0] blend_sum_q;
  logic signed [24:0] blend_next;
  logic signed [16:0] blend_step;
  logic signed [18:0] blend_level;
  logic [11:0]        clamped;
  logic               sum_clk;

  always_comb begin
    case (field_q)
      2'd0: begin
        level = dout_q[39:24];
        measured = error;
        modelled = prior[39:24];
      end
      2'd1: begin
        level = {4'd0, dout_q[11:0]};
        measured = {4'd0, amplitude};
        modelled = {4'd0, prior[11:0]};
      end
      default: begin
        level = {4'd0, dout_q[23:12]};
        measured = {4'd0, delay, 6'd0};
        modelled = {4'd0, prior[23:12]};
      end
    endcase
  end

  assign bit_index = 3'(4'd8 - step_q);
  assign weight_measured = weights[7:0];
  assign weight_modelled = weights[15:8];
  assign term_measured = weight_measured[bit_index] ? 25'(signed'(din_q[63:48])) : 25'sd0;
  assign term_modelled = weight_modelled[bit_index] ? 25'(signed'(din_q[47:32])) : 25'sd0;

  always_comb begin
    if (step_q == 4'd1) begin
      blend_next = term_measured + term_modelled;
    end else begin
      blend_next = (blend_sum_q <<< 1) + term_measured + term_modelled;
    end
  end

  mpc_cg u_sum_cg (
    .clk    (clk),
    .en     ((state_q == BLEND) && (step_q != 4'd0) && !field_end),
    .test_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_sum_q <= '0;
    end else begin
      blend_sum_q <= blend_next;
    end
  end

  assign blend_step = 17'(blend_sum_q >>> 8);
  assign blend_level = signed'({3'd0, level}) + 19'(blend_step);

  // amplitude and delay limits
  always_comb begin
    if (blend_level < 0) begin
      clamped = 12'd0;
    end else if (blend_level > 19'sd4095) begin
      clamped = 12'd4095;
    end else begin
      clamped = blend_level[11:0];
    end
  end

  // next access
  always_comb begin
    state_next = state_q;
    men_next = 1'b0;
    wen_next = 1'b0;
    ren_next = 1'b0;
    addr_next = cfg_addr;
    din_load = 1'b0;
    din_next = cfg_wdata;
    case (state_q)
      IDLE: begin
        if (cfg_pending_q) begin
          state_next = CFG_ACCESS;
          men_next = 1'b1;
          wen_next = cfg_write;
          ren_next = !cfg_write;
          din_load = cfg_write;
        end else if (update_pending_q) begin
          state_next = READ_STATE;
          men_next = 1'b1;
          ren_next = 1'b1;
          addr_next = {channel, 1'b0};
        end
      end
      CFG_ACCESS: begin
        state_next = cfg_write ? IDLE : CFG_DATA;
      end
      CFG_DATA: begin
        state_next = IDLE;
      end
      READ_STATE: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        state_next = BLEND;
      end
      BLEND: begin
        if (step_q == 4'd0) begin
          din_load = 1'b1;
          din_next = {measured - level, modelled - level, din_q[31:0]};
        end
        if (field_end && (field_q == 2'd1)) begin
          din_load = 1'b1;
          din_next = {din_q[63:12], clamped};
        end
        if (blend_end) begin
          din_load = 1'b1;
          din_next = {24'd0, error_new_q, clamped, din_q[11:0]};
          state_next = READ_HISTORY;
          men_next = 1'b1;
          ren_next = 1'b1;
          addr_next = {channel, 1'b1};
        end
      end
      READ_HISTORY: begin
        state_next = WRITE_STATE;
        if (!weak_dump) begin
          men_next = 1'b1;
          wen_next = 1'b1;
          addr_next = {channel, 1'b0};
        end
      end
      WRITE_STATE: begin
        state_next = HISTORY;
      end
      HISTORY: begin
        state_next = WRITE_HISTORY;
        men_next = 1'b1;
        wen_next = 1'b1;
        addr_next = {channel, 1'b1};
        din_load = 1'b1;
        din_next = history;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      cfg_pending_q <= 1'b0;
      update_pending_q <= 1'b0;
      read_q <= 1'b0;
      field_q <= '0;
      step_q <= '0;
      done_q <= 1'b0;
      smoothed_done_q <= 1'b0;
      cfg_done_q <= 1'b0;
      error_new_q <= '0;
    end else begin
      state_q <= state_next;
      read_q <= men_q && ren_q;
      if (cfg_req) begin
        cfg_pending_q <= 1'b1;
      end else if (state_q == IDLE) begin
        cfg_pending_q <= 1'b0;
      end
      if (start) begin
        update_pending_q <= 1'b1;
      end else if ((state_q == IDLE) && !cfg_pending_q) begin
        update_pending_q <= 1'b0;
      end
      if ((state_q == BLEND) && !field_end) begin
        step_q <= step_q + 4'd1;
      end else begin
        step_q <= '0;
      end
      if (state_q != BLEND) begin
        field_q <= '0;
      end else if (field_end) begin
        field_q <= field_q + 2'd1;
      end
      if (field_end && (field_q == 2'd0)) begin
        error_new_q <= weak_dump ? dout_q[39:24] : blend_level[15:0];
      end
      smoothed_done_q <= field_end && (field_q == 2'd0);
      done_q <= state_q == WRITE_HISTORY;
      cfg_done_q <= ((state_q == CFG_ACCESS) && cfg_write) || (state_q == CFG_DATA);
    end
  end

  // macro enables, cleared synchronously by mem_rst_n
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= men_next;
      wen_q <= wen_next;
      ren_q <= ren_next;
    end
  end

  // address and data pins
  mpc_cg u_addr_cg (
    .clk    (clk),
    .en     (men_next),
    .test_en(scan_en),
    .gclk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= addr_next;
    end
  end

  mpc_cg u_din_cg (
    .clk    (clk),
    .en     (din_load),
    .test_en(scan_en),
    .gclk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else begin
      din_q <= din_next;
    end
  end

  // read data at the macro
  mpc_cg u_dout_cg (
    .clk    (clk),
    .en     (read_q),
    .test_en(scan_en),
    .gclk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= mem_dout;
    end
  end

  assign done = done_q;
  assign smoothed_done = smoothed_done_q;
  assign smoothed = error_new_q;
  assign cfg_done = cfg_done_q;
  assign cfg_rdata = dout_q;
  assign mem_men = men_q;
  assign mem_wen = wen_q;
  assign mem_ren = ren_q;
  assign mem_addr = addr_q;
  assign mem_din = din_q;
  assign busy = (state_q != IDLE) || cfg_pending_q || update_pending_q;

  // the register port holds its command until done
  a_cfg_stable : assert property (
    @(posedge clk) disable iff (!rst_n) (cfg_pending_q || (state_q == CFG_ACCESS)) |-> ($stable(cfg_write) && $stable(cfg_addr) && $stable(cfg_wdata))
  );

endmodule
