module mpc_bist_collar #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 512,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mem_rst_n,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_inv,
  input  logic [1:0]            bist_bg,
  input  logic                  bist_clear,
  output logic                  bist_pass,
  output logic [WIDTH-1:0]      bist_sig,
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [WIDTH-1:0]      macro_bist_din,
  input  logic [WIDTH-1:0]      macro_dout
);

  localparam int GROUPS = WIDTH / 8;
  localparam logic [63:0] POLY_FULL = (WIDTH == 32) ? 64'h0040_0007 : 64'h0000_0000_0000_001B;
  localparam logic [WIDTH-1:0] POLY = POLY_FULL[WIDTH-1:0];

  logic                  in_range;
  logic                  en_q;
  logic                  men_q;
  logic                  wen_q;
  logic                  ren_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic                  even_q;
  logic                  odd_q;
  logic                  clear_q;
  logic                  read_q;
  logic                  expect_even_q;
  logic                  expect_odd_q;
  logic                  captured_q;
  logic [WIDTH-1:0]      dout_q;
  logic                  captured_even_q;
  logic                  captured_odd_q;
  logic                  check_q;
  logic [GROUPS-1:0]     mismatch_q;
  logic                  pass_q;
  logic [WIDTH-1:0]      sig_q;
  logic [WIDTH-1:0]      expected;
  logic [GROUPS-1:0]     mismatch;

  if (DEPTH < 512) begin : g_short
    assign in_range = (bist_addr < 9'(DEPTH));
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // macro enables
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= bist_men && in_range;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
    end
  end

  // The port select falls a cycle after the enables under a core reset, so
  // the macro sees an idle cycle on both sides of the switch. For that it is
  // cleared synchronously by rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= bist_en;
    end
  end

  // command and pattern registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      even_q <= 1'b0;
      odd_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      addr_q <= bist_addr[ADDR_WIDTH-1:0];
      even_q <= bist_bg[0] ^ bist_inv;
      odd_q <= bist_bg[1] ^ bist_inv;
      clear_q <= bist_clear;
    end
  end

  assign macro_bist_en = en_q;
  assign macro_bist_men = men_q;
  assign macro_bist_wen = wen_q;
  assign macro_bist_ren = ren_q;
  assign macro_bist_addr = addr_q;

  // the data pins fan out from two flops, so only those two nets need hold fixing
  for (genvar i = 0; i < WIDTH; i++) begin : g_din
    if (i % 2 == 0) begin : g_even
      assign macro_bist_din[i] = even_q;
      assign expected[i] = captured_even_q;
    end else begin : g_odd
      assign macro_bist_din[i] = odd_q;
      assign expected[i] = captured_odd_q;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign mismatch[g] = |(dout_q[g*8 +: 8] ^ expected[g*8 +: 8]);
  end

  // read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      expect_even_q <= 1'b0;
      expect_odd_q <= 1'b0;
    end else begin
      read_q <= en_q && men_q && ren_q;
      expect_even_q <= even_q;
      expect_odd_q <= odd_q;
    end
  end

  // Read data is registered at the macro's pins, with no enable in front, because
  // the macro's clock-to-output leaves too little of the cycle for a mux and the compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      dout_q <= '0;
      captured_even_q <= 1'b0;
      captured_odd_q <= 1'b0;
    end else begin
      captured_q <= read_q;
      dout_q <= macro_dout;
      if (read_q) begin
        captured_even_q <= expect_even_q;
        captured_odd_q <= expect_odd_q;
      end
    end
  end

  // byte flags first, the pass flag a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      mismatch_q <= '0;
    end else begin
      check_q <= captured_q;
      if (captured_q) begin
        mismatch_q <= mismatch;
      end
    end
  end

  // pass flag and signature
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
      sig_q <= '0;
    end else if (clear_q) begin
      pass_q <= 1'b1;
      sig_q <= '0;
    end else begin
      if (check_q && (|mismatch_q)) begin
        pass_q <= 1'b0;
      end
      if (captured_q) begin
        sig_q <= {sig_q[WIDTH-2:0], 1'b0} ^ (sig_q[WIDTH-1] ? POLY : '0) ^ dout_q;
      end
    end
  end

  assign bist_pass = pass_q;
  assign bist_sig = sig_q;

endmodule
