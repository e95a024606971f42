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
  typedef enum logic [2:0] {
    IDLE,
    CFG_ACCESS,
    CFG_DATA,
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
  logic [2:0]  step_q;
  logic        men_next;
  logic        wen_next;
  logic        ren_next;
  logic [7:0]  addr_next;
  logic        din_load;
  logic [63:0] din_next;
  logic        dout_clk;
  logic        addr_clk;
  logic        din_clk;
  logic        step_end;

  // corrected and folded phase, steady through the update
  logic [15:0] phi;

  always_comb begin
    phi = phase - correction;
    if (fold && (phi[15] != phi[14])) begin
      phi[15] = !phi[15];
    end
  end

  // Ki phi and then Kp phi, two gain bits a cycle from the top as radix-4
  // Booth digits. The digit is picked a cycle ahead to keep the gain mux off
  // the adder's path.
  logic               product_clk;
  logic signed [31:0] product_q;
  logic signed [31:0] product_next;
  logic signed [31:0] phi_wide;
  logic signed [31:0] multiple;
  logic [2:0]         digit_q;
  logic [2:0]         digit_next;
  logic [2:0]         step_next;
  logic [16:0]        factor_next;
  logic [31:0]        frequency;
  logic [31:0]        nco_next;

  assign step_end = step_q == 3'd7;
  assign step_next = ((state_q == INTEGRATE) || (state_q == PROPORTIONAL)) ? step_q + 3'd1 : 3'd0;
  assign factor_next = (state_next == PROPORTIONAL) ? {gain[15:0], 1'b0} : {gain[31:16], 1'b0};
  assign digit_next = factor_next[5'd14 - {1'b0, step_next, 1'b0} +: 3];
  assign phi_wide = 32'(signed'(phi));

  always_comb begin
    case (digit_q)
      3'b001, 3'b010: multiple = phi_wide;
      3'b011:         multiple = phi_wide <<< 1;
      3'b100:         multiple = -(phi_wide <<< 1);
      3'b101, 3'b110: multiple = -phi_wide;
      default:        multiple = 32'sd0;
    endcase
  end

  assign product_next = ((step_q == 3'd0) ? 32'sd0 : (product_q <<< 2)) + multiple;

  mpc_cg u_product_cg (
    .clk    (clk),
    .en     ((state_q == INTEGRATE) || (state_q == PROPORTIONAL)),
    .test_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= product_next;
    end
  end

  // F' = F + (Ki phi >>> 6) waits in the data pins for the state write, and
  // the NCO word N0 + F' + (Kp phi >>> 2) goes out with the history write
  assign frequency = dout_q[31:0] + 32'(product_q >>> 6);
  assign nco_next = din_q[63:32] + din_q[31:0] + 32'(product_q >>> 2);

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
          state_next = INTEGRATE;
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
      INTEGRATE: begin
        if (step_end) begin
          state_next = PROPORTIONAL;
        end
      end
      PROPORTIONAL: begin
        if (step_q == 3'd0) begin
          din_load = 1'b1;
          din_next = {dout_q[63:32], frequency};
        end
        if (step_end) begin
          state_next = WRITE_STATE;
          men_next = 1'b1;
          wen_next = 1'b1;
          addr_next = {channel, 1'b0};
        end
      end
      WRITE_STATE: begin
        state_next = WRITE_HISTORY;
        men_next = 1'b1;
        wen_next = 1'b1;
        addr_next = {channel, 1'b1};
        din_load = 1'b1;
        din_next = {16'd0, phi, nco_next};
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
      step_q <= '0;
      digit_q <= '0;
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
      step_q <= step_next;
      digit_q <= digit_next;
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
  assign nco_word = din_q[31:0];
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
