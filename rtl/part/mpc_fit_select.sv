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

  // A shape spends five cycles in each of three stages, so the LANES shapes
  // of a round clear stage 1 within the 16 cycles of the round. A stage
  // registers the partial products of four digits and adds each a cycle later.

  // two's complement operands, most significant digit first
  function automatic logic signed [5:0] digit5(input logic [19:0] value, input logic [1:0] phase);
    logic signed [5:0] digit;
    case (phase)
      2'd0:    digit = {value[19], value[19:15]};
      2'd1:    digit = {1'b0, value[14:10]};
      2'd2:    digit = {1'b0, value[9:5]};
      default: digit = {1'b0, value[4:0]};
    endcase
    return digit;
  endfunction

  function automatic logic signed [4:0] digit4(input logic [15:0] value, input logic [1:0] phase);
    logic signed [4:0] digit;
    case (phase)
      2'd0:    digit = {value[15], value[15:12]};
      2'd1:    digit = {1'b0, value[11:8]};
      2'd2:    digit = {1'b0, value[7:4]};
      default: digit = {1'b0, value[3:0]};
    endcase
    return digit;
  endfunction

  function automatic logic signed [3:0] digit3(input logic [11:0] value, input logic [1:0] phase);
    logic signed [3:0] digit;
    case (phase)
      2'd0:    digit = {1'b0, value[11:9]};
      2'd1:    digit = {1'b0, value[8:6]};
      2'd2:    digit = {1'b0, value[5:3]};
      default: digit = {1'b0, value[2:0]};
    endcase
    return digit;
  endfunction

  // the comparison takes D least significant digit first
  function automatic logic [5:0] digit6(input logic [22:0] value, input logic [1:0] phase);
    logic [23:0] padded;
    padded = {1'b0, value};
    return padded[6*phase +: 6];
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

  // stage 1: |C_k|^2, Y = R_k C_0 and D_k
  logic               s1_busy_q;
  logic [2:0]         s1_phase_q;
  entry_t             s1_q;
  logic signed [18:0] s1_c0_re_q;
  logic signed [18:0] s1_c0_im_q;
  logic [11:0]        s1_e0_q;
  logic signed [36:0] s1_power_q;
  logic signed [30:0] s1_y_re_q;
  logic signed [30:0] s1_y_im_q;
  logic signed [23:0] s1_det_q;
  logic               s1_load;
  logic               s1_last_phase;
  logic               s1_clk;
  logic               s1_dump_clk;
  logic               s1_acc_clk;

  assign s1_last_phase = s1_busy_q && (s1_phase_q == 3'd4);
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
      s1_phase_q <= s1_phase_q + 3'd1;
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

  // C_0 and E_0 of the dump, taken as its shape 0 enters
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
      s1_e0_q <= '0;
    end else begin
      s1_c0_re_q <= picked.c_re;
      s1_c0_im_q <= picked.c_im;
      s1_e0_q <= picked.e;
    end
  end

  logic signed [5:0]  s1_ck_re_digit;
  logic signed [5:0]  s1_ck_im_digit;
  logic signed [5:0]  s1_c0_re_digit;
  logic signed [5:0]  s1_c0_im_digit;
  logic signed [4:0]  s1_ek_digit;
  logic signed [4:0]  s1_rk_re_digit;
  logic signed [4:0]  s1_rk_im_digit;
  logic signed [12:0] s1_e0;
  logic signed [24:0] s1_square_re;
  logic signed [24:0] s1_square_im;
  logic signed [18:0] s1_cross_re_re;
  logic signed [18:0] s1_cross_im_im;
  logic signed [18:0] s1_cross_re_im;
  logic signed [18:0] s1_cross_im_re;
  logic signed [17:0] s1_energy;
  logic signed [17:0] s1_norm_re;
  logic signed [17:0] s1_norm_im;
  logic signed [25:0] s1_power_part_q;
  logic signed [19:0] s1_y_re_part_q;
  logic signed [19:0] s1_y_im_part_q;
  logic signed [19:0] s1_det_part_q;
  logic signed [36:0] s1_power_next;
  logic signed [30:0] s1_y_re_next;
  logic signed [30:0] s1_y_im_next;
  logic signed [23:0] s1_det_next;
  logic               s1_part_clk;

  assign s1_ck_re_digit = digit5(20'(s1_q.c_re), s1_phase_q[1:0]);
  assign s1_ck_im_digit = digit5(20'(s1_q.c_im), s1_phase_q[1:0]);
  assign s1_c0_re_digit = digit5(20'(s1_c0_re_q), s1_phase_q[1:0]);
  assign s1_c0_im_digit = digit5(20'(s1_c0_im_q), s1_phase_q[1:0]);
  assign s1_ek_digit = digit4({4'd0, s1_q.e}, s1_phase_q[1:0]);
  assign s1_rk_re_digit = digit4(16'(s1_q.r_re), s1_phase_q[1:0]);
  assign s1_rk_im_digit = digit4(16'(s1_q.r_im), s1_phase_q[1:0]);
  assign s1_e0 = signed'({1'b0, s1_e0_q});

  assign s1_square_re = s1_q.c_re * s1_ck_re_digit;
  assign s1_square_im = s1_q.c_im * s1_ck_im_digit;
  assign s1_cross_re_re = s1_q.r_re * s1_c0_re_digit;
  assign s1_cross_im_im = s1_q.r_im * s1_c0_im_digit;
  assign s1_cross_re_im = s1_q.r_re * s1_c0_im_digit;
  assign s1_cross_im_re = s1_q.r_im * s1_c0_re_digit;
  assign s1_energy = s1_e0 * s1_ek_digit;
  assign s1_norm_re = s1_q.r_re * s1_rk_re_digit;
  assign s1_norm_im = s1_q.r_im * s1_rk_im_digit;

  mpc_cg u_s1_part_cg (
    .clk    (clk),
    .en     (s1_busy_q && !s1_last_phase),
    .test_en(scan_en),
    .gclk   (s1_part_clk)
  );

  always_ff @(posedge s1_part_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_power_part_q <= '0;
      s1_y_re_part_q <= '0;
      s1_y_im_part_q <= '0;
      s1_det_part_q <= '0;
    end else begin
      s1_power_part_q <= 26'(s1_square_re) + 26'(s1_square_im);
      s1_y_re_part_q <= 20'(s1_cross_re_re) - 20'(s1_cross_im_im);
      s1_y_im_part_q <= 20'(s1_cross_re_im) + 20'(s1_cross_im_re);
      s1_det_part_q <= 20'(s1_energy) - 20'(s1_norm_re) - 20'(s1_norm_im);
    end
  end

  // The accumulators wrap, which is harmless because every final value fits.
  always_comb begin
    if (s1_phase_q == 3'd1) begin
      s1_power_next = 37'(s1_power_part_q);
      s1_y_re_next = 31'(s1_y_re_part_q);
      s1_y_im_next = 31'(s1_y_im_part_q);
      s1_det_next = 24'(s1_det_part_q);
    end else begin
      s1_power_next = (s1_power_q <<< 5) + 37'(s1_power_part_q);
      s1_y_re_next = (s1_y_re_q <<< 5) + 31'(s1_y_re_part_q);
      s1_y_im_next = (s1_y_im_q <<< 5) + 31'(s1_y_im_part_q);
      s1_det_next = (s1_det_q <<< 4) + 24'(s1_det_part_q);
    end
  end

  mpc_cg u_s1_acc_cg (
    .clk    (clk),
    .en     (s1_busy_q && (s1_phase_q != 3'd0) && !s1_last_phase),
    .test_en(scan_en),
    .gclk   (s1_acc_clk)
  );

  always_ff @(posedge s1_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_power_q <= '0;
      s1_y_re_q <= '0;
      s1_y_im_q <= '0;
      s1_det_q <= '0;
    end else begin
      s1_power_q <= s1_power_next;
      s1_y_re_q <= s1_y_re_next;
      s1_y_im_q <= s1_y_im_next;
      s1_det_q <= s1_det_next;
    end
  end

  // stage 2: N_k = E_k |C_0|^2 + E_0 |C_k|^2 - 2 Re(Y conj(C_k))
  logic               s2_busy_q;
  logic [2:0]         s2_phase_q;
  entry_t             s2_q;
  logic [35:0]        s2_power_q;
  logic signed [30:0] s2_y_re_q;
  logic signed [30:0] s2_y_im_q;
  logic [22:0]        s2_det_q;
  logic [35:0]        s2_p0_q;
  logic [11:0]        s2_e0_q;
  logic signed [48:0] s2_energy_q;
  logic signed [48:0] s2_cross_q;
  logic               s2_load;
  logic               s2_last_phase;
  logic               s2_clk;
  logic               s2_dump_clk;
  logic               s2_acc_clk;

  assign s2_load = s1_last_phase;
  assign s2_last_phase = s2_busy_q && (s2_phase_q == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_busy_q <= 1'b0;
      s2_phase_q <= '0;
    end else if (s2_load) begin
      s2_busy_q <= 1'b1;
      s2_phase_q <= '0;
    end else if (s2_busy_q) begin
      s2_busy_q <= !s2_last_phase;
      s2_phase_q <= s2_phase_q + 3'd1;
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
      s2_det_q <= '0;
    end else begin
      s2_q <= s1_q;
      s2_power_q <= s1_power_next[35:0];
      s2_y_re_q <= s1_y_re_next;
      s2_y_im_q <= s1_y_im_next;
      s2_det_q <= s1_det_next[22:0];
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
      s2_p0_q <= s1_power_next[35:0];
      s2_e0_q <= s1_q.e;
    end
  end

  logic signed [3:0]  s2_ek_digit;
  logic signed [3:0]  s2_e0_digit;
  logic signed [5:0]  s2_ck_re_digit;
  logic signed [5:0]  s2_ck_im_digit;
  logic signed [36:0] s2_p0;
  logic signed [36:0] s2_power;
  logic signed [40:0] s2_energy_ek;
  logic signed [40:0] s2_energy_e0;
  logic signed [36:0] s2_cross_re;
  logic signed [36:0] s2_cross_im;
  logic signed [41:0] s2_energy_part_q;
  logic signed [37:0] s2_cross_part_q;
  logic signed [48:0] s2_energy_next;
  logic signed [48:0] s2_cross_next;
  logic signed [49:0] s2_captured;
  logic               s2_part_clk;

  assign s2_ek_digit = digit3(s2_q.e, s2_phase_q[1:0]);
  assign s2_e0_digit = digit3(s2_e0_q, s2_phase_q[1:0]);
  assign s2_ck_re_digit = digit5(20'(s2_q.c_re), s2_phase_q[1:0]);
  assign s2_ck_im_digit = digit5(20'(s2_q.c_im), s2_phase_q[1:0]);
  assign s2_p0 = signed'({1'b0, s2_p0_q});
  assign s2_power = signed'({1'b0, s2_power_q});

  assign s2_energy_ek = s2_p0 * s2_ek_digit;
  assign s2_energy_e0 = s2_power * s2_e0_digit;
  assign s2_cross_re = s2_y_re_q * s2_ck_re_digit;
  assign s2_cross_im = s2_y_im_q * s2_ck_im_digit;

  mpc_cg u_s2_part_cg (
    .clk    (clk),
    .en     (s2_busy_q && !s2_last_phase),
    .test_en(scan_en),
    .gclk   (s2_part_clk)
  );

  always_ff @(posedge s2_part_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_energy_part_q <= '0;
      s2_cross_part_q <= '0;
    end else begin
      s2_energy_part_q <= 42'(s2_energy_ek) + 42'(s2_energy_e0);
      s2_cross_part_q <= 38'(s2_cross_re) + 38'(s2_cross_im);
    end
  end

  always_comb begin
    if (s2_phase_q == 3'd1) begin
      s2_energy_next = 49'(s2_energy_part_q);
      s2_cross_next = 49'(s2_cross_part_q);
    end else begin
      s2_energy_next = (s2_energy_q <<< 3) + 49'(s2_energy_part_q);
      s2_cross_next = (s2_cross_q <<< 5) + 49'(s2_cross_part_q);
    end
  end

  mpc_cg u_s2_acc_cg (
    .clk    (clk),
    .en     (s2_busy_q && (s2_phase_q != 3'd0) && !s2_last_phase),
    .test_en(scan_en),
    .gclk   (s2_acc_clk)
  );

  always_ff @(posedge s2_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_energy_q <= '0;
      s2_cross_q <= '0;
    end else begin
      s2_energy_q <= s2_energy_next;
      s2_cross_q <= s2_cross_next;
    end
  end

  assign s2_captured = 50'(s2_energy_next) - (50'(s2_cross_next) <<< 1);

  // stage 3: compare N_k D_b with N_b D_k
  logic               s3_busy_q;
  logic [2:0]         s3_phase_q;
  entry_t             s3_q;
  logic [48:0]        s3_captured_q;
  logic [22:0]        s3_det_q;
  logic signed [50:0] s3_acc_q;
  logic               s3_load;
  logic               s3_last_phase;
  logic               s3_clk;
  logic               s3_acc_clk;

  assign s3_load = s2_last_phase;
  assign s3_last_phase = s3_busy_q && (s3_phase_q == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_busy_q <= 1'b0;
      s3_phase_q <= '0;
    end else if (s3_load) begin
      s3_busy_q <= 1'b1;
      s3_phase_q <= '0;
    end else if (s3_busy_q) begin
      s3_busy_q <= !s3_last_phase;
      s3_phase_q <= s3_phase_q + 3'd1;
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
      s3_captured_q <= s2_captured[48:0];
      s3_det_q <= s2_det_q;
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

  // The sum holds floor(Q / 2^(6 n)) after n digits of Q = N_b D_k - N_k D_b,
  // and after the fourth digit its sign is that of Q.
  logic [54:0]        s3_best_part_q;
  logic [54:0]        s3_shape_part_q;
  logic signed [56:0] s3_sum;
  logic               s3_part_clk;

  mpc_cg u_s3_part_cg (
    .clk    (clk),
    .en     (s3_busy_q && !s3_last_phase),
    .test_en(scan_en),
    .gclk   (s3_part_clk)
  );

  always_ff @(posedge s3_part_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_best_part_q <= '0;
      s3_shape_part_q <= '0;
    end else begin
      s3_best_part_q <= best_captured_q * digit6(s3_det_q, s3_phase_q[1:0]);
      s3_shape_part_q <= s3_captured_q * digit6(best_det_q, s3_phase_q[1:0]);
    end
  end

  always_comb begin
    if (s3_phase_q == 3'd1) begin
      s3_sum = signed'({2'b00, s3_best_part_q}) - signed'({2'b00, s3_shape_part_q});
    end else begin
      s3_sum = 57'(s3_acc_q) + signed'({2'b00, s3_best_part_q}) - signed'({2'b00, s3_shape_part_q});
    end
  end

  mpc_cg u_s3_acc_cg (
    .clk    (clk),
    .en     (s3_busy_q && (s3_phase_q != 3'd0) && !s3_last_phase),
    .test_en(scan_en),
    .gclk   (s3_acc_clk)
  );

  always_ff @(posedge s3_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_acc_q <= '0;
    end else begin
      s3_acc_q <= 51'(s3_sum >>> 6);
    end
  end

  // ties keep the lower index
  assign first_shape = s3_q.shape == 6'd0;
  assign replace = s3_last_phase && !first_shape && (s3_det_q != '0) && (!best_valid_q || s3_sum[56]);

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
