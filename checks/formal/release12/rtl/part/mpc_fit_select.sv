module mpc_fit_select #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*6-1:0]  res_shape,
  input  logic [LANES*20-1:0] res_c_re,
  input  logic [LANES*20-1:0] res_c_im,
  input  logic [LANES*12-1:0] res_e,
  input  logic [LANES*13-1:0] res_r_re,
  input  logic [LANES*13-1:0] res_r_im,
  input  logic                res_last,
  output logic                fit_valid,
  input  logic                fit_take,
  output logic                fit_none,
  output logic [5:0]          fit_shape,
  output logic [18:0]         fit_c0_re,
  output logic [18:0]         fit_c0_im,
  output logic [11:0]         fit_e0,
  output logic [18:0]         fit_ck_re,
  output logic [18:0]         fit_ck_im,
  output logic [11:0]         fit_ek,
  output logic [12:0]         fit_rk_re,
  output logic [12:0]         fit_rk_im,
  output logic                select_idle
);

  typedef struct packed {
    logic [5:0]         shape;
    logic               last;
    logic signed [18:0] c_re;
    logic signed [18:0] c_im;
    logic [11:0]        e;
    logic signed [12:0] r_re;
    logic signed [12:0] r_im;
  } entry_t;

  // Each stage spends five cycles on a shape, one digit of its serial operands
  // a cycle, so up to three lanes clear stage 1 within the 16 cycles of a
  // round. Eight cycles a stage would fit at two lanes, but the result would
  // then leave 12 cycles later and move the partition's drain before a BIST
  // run, so five are kept.
  localparam int DIGITS = 5;
  localparam int PHASE_BITS = $clog2(DIGITS);
  localparam int WIDE_BITS = (19 + DIGITS - 1) / DIGITS;
  localparam int NARROW_BITS = (13 + DIGITS - 1) / DIGITS;
  localparam int DET_BITS = (23 + DIGITS - 1) / DIGITS;
  localparam int SUM_BITS = DET_BITS + 50;

  typedef logic [PHASE_BITS-1:0] phase_t;

  localparam phase_t LAST_PHASE = phase_t'(DIGITS - 1);

  // two's complement operands, most significant digit first
  function automatic logic signed [WIDE_BITS:0] wide_digit(input logic signed [18:0] value, input phase_t phase);
    logic [DIGITS*WIDE_BITS-1:0] padded;
    logic [WIDE_BITS-1:0]        bits;
    padded = value;
    bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (phase == phase_t'(DIGITS - 1 - i)) begin
        bits = padded[i*WIDE_BITS +: WIDE_BITS];
      end
    end
    return signed'({(phase == '0) && bits[WIDE_BITS-1], bits});
  endfunction

  function automatic logic signed [NARROW_BITS:0] narrow_digit(input logic signed [12:0] value, input phase_t phase);
    logic [DIGITS*NARROW_BITS-1:0] padded;
    logic [NARROW_BITS-1:0]        bits;
    padded = value;
    bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (phase == phase_t'(DIGITS - 1 - i)) begin
        bits = padded[i*NARROW_BITS +: NARROW_BITS];
      end
    end
    return signed'({(phase == '0) && bits[NARROW_BITS-1], bits});
  endfunction

  function automatic logic [WIDE_BITS-1:0] energy_digit(input logic [11:0] value, input phase_t phase);
    logic [DIGITS*WIDE_BITS-1:0] padded;
    logic [WIDE_BITS-1:0]        bits;
    padded = value;
    bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (phase == phase_t'(DIGITS - 1 - i)) begin
        bits = padded[i*WIDE_BITS +: WIDE_BITS];
      end
    end
    return bits;
  endfunction

  // the comparison takes D least significant digit first
  function automatic logic [DET_BITS-1:0] det_digit(input logic [22:0] value, input phase_t phase);
    logic [DIGITS*DET_BITS-1:0] padded;
    logic [DET_BITS-1:0]        bits;
    padded = value;
    bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (phase == phase_t'(i)) begin
        bits = padded[i*DET_BITS +: DET_BITS];
      end
    end
    return bits;
  endfunction

  // round buffer for lanes 1 and up
  entry_t             arrival [LANES];
  entry_t             buffer_q [1:LANES-1];
  logic [LANES-1:1]   waiting_q;
  logic [LANES-1:1]   pick;
  logic               round_in;
  logic               buffer_clk;
  entry_t             picked;

  assign round_in = |res_valid;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic lane_last;
    if (j == LANES - 1) begin : g_top
      assign lane_last = res_last;
    end else begin : g_inner
      assign lane_last = res_last && !res_valid[j+1];
    end
    assign arrival[j].shape = res_shape[j*6 +: 6];
    assign arrival[j].last = lane_last;
    assign arrival[j].c_re = res_c_re[j*20 +: 19];
    assign arrival[j].c_im = res_c_im[j*20 +: 19];
    assign arrival[j].e = res_e[j*12 +: 12];
    assign arrival[j].r_re = res_r_re[j*13 +: 13];
    assign arrival[j].r_im = res_r_im[j*13 +: 13];
  end

  mpc_cg u_buffer_cg (
    .clk    (clk),
    .en     (round_in),
    .test_en(scan_en),
    .gclk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j < LANES; j++) begin
        buffer_q[j] <= '0;
      end
    end else begin
      for (int j = 1; j < LANES; j++) begin
        buffer_q[j] <= arrival[j];
      end
    end
  end

  // oldest waiting entry
  always_comb begin
    pick = '0;
    for (int j = LANES - 1; j >= 1; j--) begin
      if (waiting_q[j]) begin
        pick = '0;
        pick[j] = 1'b1;
      end
    end
  end

  always_comb begin
    picked = round_in ? arrival[0] : '0;
    for (int j = 1; j < LANES; j++) begin
      if (pick[j] && !round_in) begin
        picked = picked | buffer_q[j];
      end
    end
  end

  // stage 1: |C_k|^2 and Y = R_k C_0
  logic               s1_busy_q;
  phase_t             s1_phase_q;
  entry_t             s1_q;
  logic signed [18:0] s1_c0_re_q;
  logic signed [18:0] s1_c0_im_q;
  logic [35:0]        s1_power_q;
  logic signed [30:0] s1_y_re_q;
  logic signed [30:0] s1_y_im_q;
  logic               s1_load;
  logic               s1_last_phase;
  logic               s1_clk;
  logic               s1_dump_clk;
  logic               s1_acc_clk;

  assign s1_last_phase = s1_busy_q && (s1_phase_q == LAST_PHASE);
  assign s1_load = round_in || ((|waiting_q) && (!s1_busy_q || s1_last_phase));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else if (round_in) begin
      waiting_q <= res_valid[LANES-1:1];
    end else if (s1_load) begin
      waiting_q <= waiting_q & ~pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_busy_q <= 1'b0;
      s1_phase_q <= '0;
    end else if (s1_load) begin
      s1_busy_q <= 1'b1;
      s1_phase_q <= '0;
    end else if (s1_busy_q) begin
      s1_busy_q <= !s1_last_phase;
      s1_phase_q <= s1_phase_q + phase_t'(1);
    end
  end

  mpc_cg u_s1_cg (
    .clk    (clk),
    .en     (s1_load),
    .test_en(scan_en),
    .gclk   (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_q <= '0;
    end else begin
      s1_q <= picked;
    end
  end

  // C_0 of the dump, taken as its shape 0 enters
  mpc_cg u_s1_dump_cg (
    .clk    (clk),
    .en     (s1_load && (picked.shape == 6'd0)),
    .test_en(scan_en),
    .gclk   (s1_dump_clk)
  );

  always_ff @(posedge s1_dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_c0_re_q <= '0;
      s1_c0_im_q <= '0;
    end else begin
      s1_c0_re_q <= picked.c_re;
      s1_c0_im_q <= picked.c_im;
    end
  end

  logic signed [WIDE_BITS:0]    s1_ck_re_digit;
  logic signed [WIDE_BITS:0]    s1_ck_im_digit;
  logic signed [WIDE_BITS:0]    s1_c0_re_digit;
  logic signed [WIDE_BITS:0]    s1_c0_im_digit;
  logic signed [WIDE_BITS+19:0] s1_square_re;
  logic signed [WIDE_BITS+19:0] s1_square_im;
  logic signed [WIDE_BITS+13:0] s1_cross_re_re;
  logic signed [WIDE_BITS+13:0] s1_cross_im_im;
  logic signed [WIDE_BITS+13:0] s1_cross_re_im;
  logic signed [WIDE_BITS+13:0] s1_cross_im_re;
  logic [35:0]                  s1_power_next;
  logic signed [30:0]           s1_y_re_next;
  logic signed [30:0]           s1_y_im_next;

  assign s1_ck_re_digit = wide_digit(s1_q.c_re, s1_phase_q);
  assign s1_ck_im_digit = wide_digit(s1_q.c_im, s1_phase_q);
  assign s1_c0_re_digit = wide_digit(s1_c0_re_q, s1_phase_q);
  assign s1_c0_im_digit = wide_digit(s1_c0_im_q, s1_phase_q);

  assign s1_square_re = s1_q.c_re * s1_ck_re_digit;
  assign s1_square_im = s1_q.c_im * s1_ck_im_digit;
  assign s1_cross_re_re = s1_q.r_re * s1_c0_re_digit;
  assign s1_cross_im_im = s1_q.r_im * s1_c0_im_digit;
  assign s1_cross_re_im = s1_q.r_re * s1_c0_im_digit;
  assign s1_cross_im_re = s1_q.r_im * s1_c0_re_digit;

  // The accumulators keep only the bits that later stages use and wrap, which
  // leaves those bits exact.
  logic [35:0]        s1_power_base;
  logic signed [30:0] s1_y_re_base;
  logic signed [30:0] s1_y_im_base;

  assign s1_power_base = (s1_phase_q == '0) ? '0 : (s1_power_q << WIDE_BITS);
  assign s1_y_re_base = (s1_phase_q == '0) ? '0 : (s1_y_re_q <<< WIDE_BITS);
  assign s1_y_im_base = (s1_phase_q == '0) ? '0 : (s1_y_im_q <<< WIDE_BITS);

  assign s1_power_next = s1_power_base + 36'(s1_square_re) + 36'(s1_square_im);
  assign s1_y_re_next = s1_y_re_base + 31'(s1_cross_re_re) - 31'(s1_cross_im_im);
  assign s1_y_im_next = s1_y_im_base + 31'(s1_cross_re_im) + 31'(s1_cross_im_re);

  mpc_cg u_s1_acc_cg (
    .clk    (clk),
    .en     (s1_busy_q && !s1_last_phase),
    .test_en(scan_en),
    .gclk   (s1_acc_clk)
  );

  always_ff @(posedge s1_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_power_q <= '0;
      s1_y_re_q <= '0;
      s1_y_im_q <= '0;
    end else begin
      s1_power_q <= s1_power_next;
      s1_y_re_q <= s1_y_re_next;
      s1_y_im_q <= s1_y_im_next;
    end
  end

  // stage 2: N_k = E_k |C_0|^2 + E_0 |C_k|^2 - 2 Re(Y conj(C_k)) and D_k
  logic               s2_busy_q;
  phase_t             s2_phase_q;
  entry_t             s2_q;
  logic [35:0]        s2_power_q;
  logic signed [30:0] s2_y_re_q;
  logic signed [30:0] s2_y_im_q;
  logic [35:0]        s2_p0_q;
  logic [11:0]        s2_e0_q;
  logic [48:0]        s2_captured_q;
  logic [22:0]        s2_det_q;
  logic               s2_load;
  logic               s2_last_phase;
  logic               s2_clk;
  logic               s2_dump_clk;
  logic               s2_acc_clk;

  assign s2_load = s1_last_phase;
  assign s2_last_phase = s2_busy_q && (s2_phase_q == LAST_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_busy_q <= 1'b0;
      s2_phase_q <= '0;
    end else if (s2_load) begin
      s2_busy_q <= 1'b1;
      s2_phase_q <= '0;
    end else if (s2_busy_q) begin
      s2_busy_q <= !s2_last_phase;
      s2_phase_q <= s2_phase_q + phase_t'(1);
    end
  end

  mpc_cg u_s2_cg (
    .clk    (clk),
    .en     (s2_load),
    .test_en(scan_en),
    .gclk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_q <= '0;
      s2_power_q <= '0;
      s2_y_re_q <= '0;
      s2_y_im_q <= '0;
    end else begin
      s2_q <= s1_q;
      s2_power_q <= s1_power_next;
      s2_y_re_q <= s1_y_re_next;
      s2_y_im_q <= s1_y_im_next;
    end
  end

  // |C_0|^2 is shape 0's own power
  mpc_cg u_s2_dump_cg (
    .clk    (clk),
    .en     (s2_load && (s1_q.shape == 6'd0)),
    .test_en(scan_en),
    .gclk   (s2_dump_clk)
  );

  always_ff @(posedge s2_dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_p0_q <= '0;
      s2_e0_q <= '0;
    end else begin
      s2_p0_q <= s1_power_next;
      s2_e0_q <= s1_q.e;
    end
  end

  logic [WIDE_BITS-1:0]           s2_ek_digit;
  logic [WIDE_BITS-1:0]           s2_e0_digit;
  logic signed [WIDE_BITS:0]      s2_ck_re_digit;
  logic signed [WIDE_BITS:0]      s2_ck_im_digit;
  logic signed [NARROW_BITS:0]    s2_ek_narrow_digit;
  logic signed [NARROW_BITS:0]    s2_rk_re_digit;
  logic signed [NARROW_BITS:0]    s2_rk_im_digit;
  logic signed [12:0]             s2_e0;
  logic [WIDE_BITS+35:0]          s2_energy_ek;
  logic [WIDE_BITS+35:0]          s2_energy_e0;
  logic signed [WIDE_BITS+31:0]   s2_cross_re;
  logic signed [WIDE_BITS+31:0]   s2_cross_im;
  logic signed [NARROW_BITS+13:0] s2_det_energy;
  logic signed [NARROW_BITS+13:0] s2_norm_re;
  logic signed [NARROW_BITS+13:0] s2_norm_im;
  logic [48:0]                    s2_captured_base;
  logic [22:0]                    s2_det_base;
  logic [48:0]                    s2_captured_next;
  logic [22:0]                    s2_det_next;

  assign s2_ek_digit = energy_digit(s2_q.e, s2_phase_q);
  assign s2_e0_digit = energy_digit(s2_e0_q, s2_phase_q);
  assign s2_ck_re_digit = wide_digit(s2_q.c_re, s2_phase_q);
  assign s2_ck_im_digit = wide_digit(s2_q.c_im, s2_phase_q);
  assign s2_ek_narrow_digit = narrow_digit(signed'({1'b0, s2_q.e}), s2_phase_q);
  assign s2_rk_re_digit = narrow_digit(s2_q.r_re, s2_phase_q);
  assign s2_rk_im_digit = narrow_digit(s2_q.r_im, s2_phase_q);
  assign s2_e0 = signed'({1'b0, s2_e0_q});

  assign s2_energy_ek = s2_p0_q * s2_ek_digit;
  assign s2_energy_e0 = s2_power_q * s2_e0_digit;
  assign s2_cross_re = s2_y_re_q * s2_ck_re_digit;
  assign s2_cross_im = s2_y_im_q * s2_ck_im_digit;
  assign s2_det_energy = s2_e0 * s2_ek_narrow_digit;
  assign s2_norm_re = s2_q.r_re * s2_rk_re_digit;
  assign s2_norm_im = s2_q.r_im * s2_rk_im_digit;

  // N_k goes straight into one accumulator, since the E and C digits have the
  // same weight.
  assign s2_captured_base = (s2_phase_q == '0) ? '0 : (s2_captured_q << WIDE_BITS);
  assign s2_det_base = (s2_phase_q == '0) ? '0 : (s2_det_q << NARROW_BITS);

  assign s2_captured_next = s2_captured_base + 49'(s2_energy_ek) + 49'(s2_energy_e0)
                          - {48'(s2_cross_re), 1'b0} - {48'(s2_cross_im), 1'b0};
  assign s2_det_next = s2_det_base + 23'(s2_det_energy) - 23'(s2_norm_re) - 23'(s2_norm_im);

  mpc_cg u_s2_acc_cg (
    .clk    (clk),
    .en     (s2_busy_q && !s2_last_phase),
    .test_en(scan_en),
    .gclk   (s2_acc_clk)
  );

  always_ff @(posedge s2_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_captured_q <= '0;
      s2_det_q <= '0;
    end else begin
      s2_captured_q <= s2_captured_next;
      s2_det_q <= s2_det_next;
    end
  end

  // stage 3: compare N_k D_b with N_b D_k
  logic               s3_busy_q;
  phase_t             s3_phase_q;
  entry_t             s3_q;
  logic [48:0]        s3_captured_q;
  logic [22:0]        s3_det_q;
  logic signed [49:0] s3_acc_q;
  logic               s3_load;
  logic               s3_last_phase;
  logic               s3_clk;
  logic               s3_acc_clk;

  assign s3_load = s2_last_phase;
  assign s3_last_phase = s3_busy_q && (s3_phase_q == LAST_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_busy_q <= 1'b0;
      s3_phase_q <= '0;
    end else if (s3_load) begin
      s3_busy_q <= 1'b1;
      s3_phase_q <= '0;
    end else if (s3_busy_q) begin
      s3_busy_q <= !s3_last_phase;
      s3_phase_q <= s3_phase_q + phase_t'(1);
    end
  end

  mpc_cg u_s3_cg (
    .clk    (clk),
    .en     (s3_load),
    .test_en(scan_en),
    .gclk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_q <= '0;
      s3_captured_q <= '0;
      s3_det_q <= '0;
    end else begin
      s3_q <= s2_q;
      s3_captured_q <= s2_captured_next;
      s3_det_q <= s2_det_next;
    end
  end

  // best shape of the dump
  logic               best_valid_q;
  entry_t             best_q;
  logic [48:0]        best_captured_q;
  logic [22:0]        best_det_q;
  logic signed [18:0] c0_re_q;
  logic signed [18:0] c0_im_q;
  logic [11:0]        e0_q;
  logic               result_q;
  logic               replace;
  logic               first_shape;
  logic               best_clk;
  logic               c0_clk;

  // The sum holds floor(Q / 2^(DET_BITS n)) after n digits of
  // Q = N_b D_k - N_k D_b, and after the last digit its sign is that of Q.
  logic [DET_BITS+48:0]        s3_best_part;
  logic [DET_BITS+48:0]        s3_shape_part;
  logic signed [SUM_BITS-1:0]  s3_base;
  logic signed [SUM_BITS-1:0]  s3_sum;

  assign s3_best_part = best_captured_q * det_digit(s3_det_q, s3_phase_q);
  assign s3_shape_part = s3_captured_q * det_digit(best_det_q, s3_phase_q);

  assign s3_base = (s3_phase_q == '0) ? '0 : SUM_BITS'(s3_acc_q);
  assign s3_sum = s3_base + signed'({2'b00, s3_best_part}) - signed'({2'b00, s3_shape_part});

  mpc_cg u_s3_acc_cg (
    .clk    (clk),
    .en     (s3_busy_q && !s3_last_phase),
    .test_en(scan_en),
    .gclk   (s3_acc_clk)
  );

  always_ff @(posedge s3_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_acc_q <= '0;
    end else begin
      s3_acc_q <= 50'(s3_sum >>> DET_BITS);
    end
  end

  // ties keep the lower index
  assign first_shape = s3_q.shape == 6'd0;
  assign replace = s3_last_phase && !first_shape && (s3_det_q != '0) && (!best_valid_q || s3_sum[SUM_BITS-1]);

  mpc_cg u_best_cg (
    .clk    (clk),
    .en     (replace),
    .test_en(scan_en),
    .gclk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q <= '0;
      best_captured_q <= '0;
      best_det_q <= '0;
    end else begin
      best_q <= s3_q;
      best_captured_q <= s3_captured_q;
      best_det_q <= s3_det_q;
    end
  end

  mpc_cg u_c0_cg (
    .clk    (clk),
    .en     (s3_last_phase && first_shape),
    .test_en(scan_en),
    .gclk   (c0_clk)
  );

  always_ff @(posedge c0_clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_re_q <= '0;
      c0_im_q <= '0;
      e0_q <= '0;
    end else begin
      c0_re_q <= s3_q.c_re;
      c0_im_q <= s3_q.c_im;
      e0_q <= s3_q.e;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      result_q <= 1'b0;
    end else begin
      if (s3_last_phase && first_shape) begin
        best_valid_q <= 1'b0;
      end else if (replace) begin
        best_valid_q <= 1'b1;
      end
      if (s3_last_phase && s3_q.last) begin
        result_q <= 1'b1;
      end else if (fit_take) begin
        result_q <= 1'b0;
      end
    end
  end

  assign fit_valid = result_q;
  assign fit_none = !best_valid_q;
  assign fit_shape = best_valid_q ? best_q.shape : 6'd0;
  assign fit_c0_re = c0_re_q;
  assign fit_c0_im = c0_im_q;
  assign fit_e0 = e0_q;
  assign fit_ck_re = best_q.c_re;
  assign fit_ck_im = best_q.c_im;
  assign fit_ek = best_q.e;
  assign fit_rk_re = best_q.r_re;
  assign fit_rk_im = best_q.r_im;
  assign select_idle = !(|waiting_q) && !s1_busy_q && !s2_busy_q && !s3_busy_q && !result_q;

  // The 16 cycles of a round and post_ready keep both of these true.
  a_round_drained : assert property (
    @(posedge clk) disable iff (!rst_n) round_in |-> ((waiting_q == '0) && (!s1_busy_q || s1_last_phase))
  );

  a_result_taken : assert property (
    @(posedge clk) disable iff (!rst_n) (s3_last_phase && first_shape) |-> (!result_q || fit_take)
  );

endmodule
