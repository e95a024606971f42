module mpc_lane #(
  parameter int EARLY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] coef_word,
  input  logic        coef_step,
  input  logic [2:0]  tap_index_c,
  input  logic [19:0] tap,
  input  logic [7:0]  first_coef,
  input  logic        sum_first,
  input  logic        sum_en,
  output logic [19:0] c_re,
  output logic [19:0] c_im,
  output logic [11:0] e,
  output logic [12:0] r_re,
  output logic [12:0] r_im
);

  logic               coef_clk;
  logic [63:0]        coef_q;
  logic [63:0]        coef_view;
  logic [7:0]         select_q;
  logic signed [9:0]  tap_i;
  logic signed [9:0]  tap_q;
  logic signed [3:0]  a;
  logic signed [3:0]  b;
  logic signed [3:0]  a0;
  logic signed [3:0]  b0;
  logic signed [14:0] c_re_term;
  logic signed [14:0] c_im_term;
  logic [7:0]         e_term;
  logic signed [8:0]  r_re_term;
  logic signed [7:0]  r_im_term;
  logic               sum_clk;
  logic signed [19:0] c_re_q;
  logic signed [19:0] c_im_q;
  logic [11:0]        e_q;
  logic signed [12:0] r_re_q;
  logic signed [12:0] r_im_q;

  // coefficient word
  // The word is loaded straight from the shape memory's data register, EARLY
  // cycles before its first tap is due, since the lanes share that register.
  // The last EARLY taps of the old word move to a tail register at the load.
  mpc_cg u_coef_gate (
    .clk    (clk),
    .en     (coef_step),
    .test_en(scan_en),
    .gclk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
    end else begin
      coef_q <= coef_word;
    end
  end

  if (EARLY > 0) begin : g_tail
    logic [8*EARLY-1:0] tail_q;

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
      end else begin
        tail_q <= coef_q[63 -: 8*EARLY];
      end
    end

    assign coef_view = {tail_q, coef_q[63-8*EARLY:0]};
  end else begin : g_no_tail
    assign coef_view = coef_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= coef_view[8*tap_index_c +: 8];
    end
  end

  // products, summed in the same cycle
  assign tap_i = tap[9:0];
  assign tap_q = tap[19:10];
  assign a = select_q[3:0];
  assign b = select_q[7:4];
  assign a0 = first_coef[3:0];
  assign b0 = first_coef[7:4];

  assign c_re_term = tap_i * a + tap_q * b;
  assign c_im_term = tap_q * a - tap_i * b;
  assign e_term = 8'(a * a + b * b);
  assign r_re_term = a0 * a + b0 * b;
  assign r_im_term = b0 * a - a0 * b;

  // sums, restarted by the first tap of a round
  mpc_cg u_sum_gate (
    .clk    (clk),
    .en     (sum_en),
    .test_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_re_q <= '0;
      c_im_q <= '0;
      e_q <= '0;
      r_re_q <= '0;
      r_im_q <= '0;
    end else if (sum_first) begin
      c_re_q <= 20'(c_re_term);
      c_im_q <= 20'(c_im_term);
      e_q <= 12'(e_term);
      r_re_q <= 13'(r_re_term);
      r_im_q <= 13'(r_im_term);
    end else begin
      c_re_q <= c_re_q + 20'(c_re_term);
      c_im_q <= c_im_q + 20'(c_im_term);
      e_q <= e_q + 12'(e_term);
      r_re_q <= r_re_q + 13'(r_re_term);
      r_im_q <= r_im_q + 13'(r_im_term);
    end
  end

  assign c_re = c_re_q;
  assign c_im = c_im_q;
  assign e = e_q;
  assign r_re = r_re_q;
  assign r_im = r_im_q;

endmodule
