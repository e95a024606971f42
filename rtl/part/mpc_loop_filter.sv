module mpc_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  channel,
  input  logic [15:0] phase,
  input  logic [15:0] correction,
  input  logic        fold,
  input  logic [31:0] gain,
  output logic        done,
  output logic [31:0] nco_word,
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
    INTEGRATE,
    PROPORTIONAL,
    WRITE_STATE,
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
  logic        done_q;
  logic        cfg_done_q;
  logic        men_next;
  logic        wen_next;
  logic        ren_next;
  logic [7:0]  addr_next;
  logic [63:0] din_next;
  logic        dout_clk;
  logic        pin_clk;
  logic        phase_clk;

  logic [15:0] phi_q;
  logic [31:0] frequency_q;
  logic [31:0] nco_q;

  // next access
  always_comb begin
    state_next = state_q;
    men_next = 1'b0;
    wen_next = 1'b0;
    ren_next = 1'b0;
    addr_next = cfg_addr;
    din_next = cfg_wdata;
    case (state_q)
      IDLE: begin
        if (cfg_pending_q) begin
          state_next = CFG_ACCESS;
          men_next = 1'b1;
          wen_next = cfg_write;
          ren_next = !cfg_write;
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
        state_next = INTEGRATE;
      end
      INTEGRATE: begin
        state_next = PROPORTIONAL;
      end
      PROPORTIONAL: begin
        state_next = WRITE_STATE;
        men_next = 1'b1;
        wen_next = 1'b1;
        addr_next = {channel, 1'b0};
        din_next = {dout_q[63:32], frequency_q};
      end
      WRITE_STATE: begin
        state_next = WRITE_HISTORY;
        men_next = 1'b1;
        wen_next = 1'b1;
        addr_next = {channel, 1'b1};
        din_next = {16'd0, phi_q, nco_q};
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
      done_q <= 1'b0;
      cfg_done_q <= 1'b0;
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

  // address and data pins, loaded with each access
  mpc_cg u_pin_cg (
    .clk    (clk),
    .en     (men_next),
    .test_en(scan_en),
    .gclk   (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      din_q <= '0;
    end else begin
      addr_q <= addr_next;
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

  // corrected and folded phase
  logic [15:0] phi;

  always_comb begin
    phi = phase - correction;
    if (fold && (phi[15] != phi[14])) begin
      phi[15] = !phi[15];
    end
  end

  mpc_cg u_phase_cg (
    .clk    (clk),
    .en     (start),
    .test_en(scan_en),
    .gclk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_q <= '0;
    end else begin
      phi_q <= phi;
    end
  end

  // One 16x16 multiplier in two 16x8 halves over two stages, Ki first and Kp
  // a cycle behind.
  logic signed [15:0] factor;
  logic signed [15:0] phi_signed;
  logic signed [8:0]  factor_low;
  logic signed [7:0]  factor_high;
  logic signed [24:0] low_q;
  logic signed [23:0] high_q;
  logic signed [31:0] product_q;
  logic signed [31:0] integral_step;
  logic signed [31:0] proportional_step;
  logic               product_clk;
  logic               frequency_clk;
  logic               nco_clk;

  assign factor = (state_q == READ_STATE) ? signed'(gain[31:16]) : signed'(gain[15:0]);
  assign phi_signed = signed'(phi_q);
  assign factor_low = signed'({1'b0, factor[7:0]});
  assign factor_high = factor[15:8];

  mpc_cg u_product_cg (
    .clk    (clk),
    .en     ((state_q == READ_STATE) || (state_q == CAPTURE) || (state_q == INTEGRATE)),
    .test_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      product_q <= '0;
    end else begin
      low_q <= phi_signed * factor_low;
      high_q <= phi_signed * factor_high;
      product_q <= (32'(high_q) <<< 8) + 32'(low_q);
    end
  end

  assign integral_step = product_q >>> 6;
  assign proportional_step = product_q >>> 2;

  // F' = F + (Ki phi >>> 6), then N0 + F' + (Kp phi >>> 2)
  mpc_cg u_frequency_cg (
    .clk    (clk),
    .en     (state_q == INTEGRATE),
    .test_en(scan_en),
    .gclk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_q <= '0;
    end else begin
      frequency_q <= dout_q[31:0] + integral_step;
    end
  end

  mpc_cg u_nco_cg (
    .clk    (clk),
    .en     (state_q == PROPORTIONAL),
    .test_en(scan_en),
    .gclk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_q <= '0;
    end else begin
      nco_q <= dout_q[63:32] + frequency_q + proportional_step;
    end
  end

  assign done = done_q;
  assign nco_word = nco_q;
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
