module mpc_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fit_valid,
  input  logic         fit_none,
  input  logic [5:0]   fit_shape,
  input  logic [18:0]  fit_c0_re,
  input  logic [18:0]  fit_c0_im,
  input  logic [11:0]  fit_e0,
  input  logic [18:0]  fit_ck_re,
  input  logic [18:0]  fit_ck_im,
  input  logic [11:0]  fit_ek,
  input  logic [12:0]  fit_rk_re,
  input  logic [12:0]  fit_rk_im,
  input  logic         context_valid,
  input  logic [6:0]   context_channel,
  input  logic [1:0]   context_type,
  input  logic [9:0]   context_prompt_i,
  input  logic [9:0]   context_prompt_q,
  input  logic [39:0]  context_prior,
  output logic         take,
  input  logic [127:0] gains,
  input  logic [35:0]  blend,
  input  logic [3:0]   fold,
  output logic         ms_start,
  output logic [6:0]   ms_channel,
  output logic         ms_weak,
  output logic [11:0]  ms_amplitude,
  output logic [5:0]   ms_delay,
  output logic [15:0]  ms_error,
  output logic [39:0]  ms_prior,
  output logic [15:0]  ms_weights,
  input  logic         ms_done,
  input  logic         ms_smoothed_done,
  input  logic [15:0]  ms_smoothed,
  output logic         lf_start,
  output logic [6:0]   lf_channel,
  output logic [15:0]  lf_phase,
  output logic [15:0]  lf_correction,
  output logic         lf_fold,
  output logic [31:0]  lf_gain,
  input  logic         lf_done,
  input  logic [31:0]  lf_nco_word,
  output logic         nco_push,
  output logic [45:0]  nco_word,
  input  logic         nco_ready,
  output logic         est_push,
  output logic [61:0]  est_word,
  input  logic         est_ready,
  output logic         est_drop,
  output logic         dump_done,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    REFLECTED_WAIT,
    DIRECT_WAIT,
    DIVIDE,
    STATE_UPDATE,
    LOOP_START,
    LOOP_UPDATE
  } state_t;

  state_t state_q;
  logic   take_clk;

  assign take = (state_q == IDLE) && fit_valid && context_valid;

  // fit result, copied because the selector moves on
  logic               none_q;
  logic [5:0]         shape_q;
  logic signed [18:0] c0_re_q;
  logic signed [18:0] c0_im_q;
  logic signed [18:0] ck_re_q;
  logic signed [18:0] ck_im_q;
  logic [11:0]        e0_q;
  logic [11:0]        ek_q;
  logic signed [12:0] rk_re_q;
  logic signed [12:0] rk_im_q;
  logic               weak_q;
  logic [31:0]        gain_q;
  logic               fold_q;
  logic [15:0]        weights_q;
  logic [17:0]        c0_re_size;
  logic [17:0]        c0_im_size;

  assign c0_re_size = fit_c0_re[18] ? 18'(-signed'(fit_c0_re)) : fit_c0_re[17:0];
  assign c0_im_size = fit_c0_im[18] ? 18'(-signed'(fit_c0_im)) : fit_c0_im[17:0];

  mpc_cg u_take_cg (
    .clk    (clk),
    .en     (take),
    .test_en(scan_en),
    .gclk   (take_clk)
  );

  // With no eligible shape A = C_0 and B = 0, which the products give with
  // E_k = 1, E_0 = 0 and R = 0.
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      none_q <= 1'b0;
      shape_q <= '0;
      c0_re_q <= '0;
      c0_im_q <= '0;
      ck_re_q <= '0;
      ck_im_q <= '0;
      e0_q <= '0;
      ek_q <= '0;
      rk_re_q <= '0;
      rk_im_q <= '0;
      weak_q <= 1'b0;
      gain_q <= '0;
      fold_q <= 1'b0;
      weights_q <= '0;
    end else begin
      none_q <= fit_none;
      shape_q <= fit_shape;
      c0_re_q <= fit_c0_re;
      c0_im_q <= fit_c0_im;
      ck_re_q <= fit_ck_re;
      ck_im_q <= fit_ck_im;
      e0_q <= fit_none ? 12'd0 : fit_e0;
      ek_q <= fit_none ? 12'd1 : fit_ek;
      rk_re_q <= fit_none ? 13'sd0 : fit_rk_re;
      rk_im_q <= fit_none ? 13'sd0 : fit_rk_im;
      weak_q <= ({2'b00, c0_re_size} < blend[35:16]) && ({2'b00, c0_im_size} < blend[35:16]);

      // The update units read these over many cycles, so they are taken once
      // here, and a write that meets the update gives each field old or new.
      gain_q <= gains[32*context_type +: 32];
      fold_q <= fold[context_type];
      weights_q <= blend[15:0];
    end
  end

  // A and B, one component in seven 2-bit digits:
  //   Re A = E_k Re C_0 - Re R Re C_k - Im R Im C_k
  //   Im A = E_k Im C_0 - Re R Im C_k + Im R Re C_k
  //   Re B = E_0 Re C_k - Re R Re C_0 + Im R Im C_0
  //   Im B = E_0 Im C_k - Re R Im C_0 - Im R Re C_0
  function automatic logic signed [2:0] digit2(input logic [13:0] value, input logic [2:0] phase);
    logic signed [2:0] digit;
    case (phase)
      3'd0:    digit = {value[13], value[13:12]};
      3'd1:    digit = {1'b0, value[11:10]};
      3'd2:    digit = {1'b0, value[9:8]};
      3'd3:    digit = {1'b0, value[7:6]};
      3'd4:    digit = {1'b0, value[5:4]};
      3'd5:    digit = {1'b0, value[3:2]};
      default: digit = {1'b0, value[1:0]};
    endcase
    return digit;
  endfunction

  // The four components are worked out twice into one accumulator. The first
  // round, A then B, finds the common shift. The second, B then A, feeds the
  // CORDIC, so that mag_B can wait in the divider and mag_A stays in the
  // CORDIC as the divisor.
  logic [2:0]         pass_q;
  logic [2:0]         phase_q;
  logic [1:0]         component;
  logic signed [31:0] acc_q;
  logic signed [18:0] first;
  logic signed [18:0] second;
  logic signed [18:0] third;
  logic [11:0]        energy;
  logic signed [2:0]  energy_digit;
  logic signed [2:0]  r_re_digit;
  logic signed [2:0]  r_im_digit;
  logic signed [21:0] first_term;
  logic signed [21:0] second_term;
  logic signed [21:0] third_term;
  logic signed [31:0] acc_next;
  logic signed [31:0] acc_base;
  logic               third_subtract;
  logic               pass_start;
  logic               pass_end;
  logic               acc_clk;

  assign component = pass_q[2] ? (pass_q[1:0] ^ 2'b10) : pass_q[1:0];

  always_comb begin
    case (component)
      2'd0: begin
        first = c0_re_q;
        second = ck_re_q;
        third = ck_im_q;
      end
      2'd1: begin
        first = c0_im_q;
        second = ck_im_q;
        third = ck_re_q;
      end
      2'd2: begin
        first = ck_re_q;
        second = c0_re_q;
        third = c0_im_q;
      end
      default: begin
        first = ck_im_q;
        second = c0_im_q;
        third = c0_re_q;
      end
    endcase
  end

  // the third term is subtracted for Re A and Im B
  assign third_subtract = component[0] == component[1];
  assign energy = component[1] ? e0_q : ek_q;
  assign energy_digit = digit2(14'(energy), phase_q);
  assign r_re_digit = digit2(14'(rk_re_q), phase_q);
  assign r_im_digit = digit2(14'(rk_im_q), phase_q);
  assign first_term = first * energy_digit;
  assign second_term = second * r_re_digit;
  assign third_term = third * r_im_digit;

  assign acc_base = (phase_q == 3'd0) ? 32'sd0 : (acc_q <<< 2);

  always_comb begin
    if (third_subtract) begin
      acc_next = acc_base + 32'(first_term) - 32'(second_term) - 32'(third_term);
    end else begin
      acc_next = acc_base + 32'(first_term) - 32'(second_term) + 32'(third_term);
    end
  end

  assign pass_start = (state_q == PRODUCTS) && (phase_q == 3'd0);
  assign pass_end = (state_q == PRODUCTS) && (phase_q == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
      phase_q <= '0;
    end else if (state_q == PRODUCTS) begin
      phase_q <= pass_end ? 3'd0 : phase_q + 3'd1;
      if (pass_end) begin
        pass_q <= pass_q + 3'd1;
      end
    end else begin
      pass_q <= '0;
      phase_q <= '0;
    end
  end

  mpc_cg u_acc_cg (
    .clk    (clk),
    .en     (state_q == PRODUCTS),
    .test_en(scan_en),
    .gclk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_next;
    end
  end

  // common normalizing shift, taken from each component while the next one
  // starts; the second round only repeats the first
  logic [30:0] level;
  logic [4:0]  shift;
  logic [4:0]  shift_q;
  logic        shift_update;

  assign level = (acc_q < 0) ? 31'(-acc_q) : acc_q[30:0];

  always_comb begin
    shift = 5'd0;
    for (int i = 15; i < 31; i++) begin
      if (level[i]) begin
        shift = 5'(i - 14);
      end
    end
  end

  assign shift_update = pass_start && (pass_q != 3'd0);

  // CORDIC of the prompt tap at the take, then of B and of A
  logic               cordic_start;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic               cordic_done;
  logic [16:0]        cordic_magnitude;
  logic [15:0]        cordic_angle;
  logic signed [15:0] scaled;
  logic signed [15:0] hold_q;
  logic               hold_clk;

  assign scaled = 16'(acc_q >>> shift_q);

  // the real part waits here while the imaginary part is summed
  mpc_cg u_hold_cg (
    .clk    (clk),
    .en     (pass_start && ((pass_q == 3'd5) || (pass_q == 3'd7))),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= scaled;
    end
  end

  assign cordic_start = take || (pass_start && (pass_q == 3'd6)) || ((state_q == REFLECTED_WAIT) && cordic_done);

  always_comb begin
    if (state_q == IDLE) begin
      cordic_x = {context_prompt_i[9], context_prompt_i, 5'd0};
      cordic_y = {context_prompt_q[9], context_prompt_q, 5'd0};
    end else begin
      cordic_x = hold_q;
      cordic_y = scaled;
    end
  end

  mpc_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (cordic_start),
    .x_in     (cordic_x),
    .y_in     (cordic_y),
    .done     (cordic_done),
    .magnitude(cordic_magnitude),
    .angle    (cordic_angle)
  );

  // relative amplitude: mag_B waits in the divider while A is turned
  logic        divider_load;
  logic        divider_start;
  logic        divider_done;
  logic [11:0] amplitude;

  assign divider_load = (state_q == REFLECTED_WAIT) && cordic_done;
  assign divider_start = (state_q == DIRECT_WAIT) && cordic_done;

  mpc_divider u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (divider_load),
    .dividend(cordic_magnitude),
    .start   (divider_start),
    .divisor (cordic_magnitude),
    .done    (divider_done),
    .quotient(amplitude)
  );

  // measurement
  logic [15:0] theta_p_q;
  logic [15:0] error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
      theta_p_q <= '0;
      error_q <= '0;
    end else begin
      if (take) begin
        shift_q <= '0;
      end else if (shift_update && (shift > shift_q)) begin
        shift_q <= shift;
      end
      if ((state_q == PRODUCTS) && cordic_done) begin
        theta_p_q <= cordic_angle;
      end
      if (divider_start) begin
        error_q <= theta_p_q - cordic_angle;
      end
    end
  end

  // sequence
  // The loop filter starts once the smoothed error is known and runs beside
  // the rest of the state update. The dump ends when both have written back.
  logic ms_start_q;
  logic ms_finished_q;
  logic lf_finished_q;
  logic finish;

  assign finish = (state_q == LOOP_UPDATE) && ms_finished_q && lf_finished_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ms_start_q <= 1'b0;
      ms_finished_q <= 1'b0;
      lf_finished_q <= 1'b0;
    end else begin
      ms_start_q <= (state_q == DIVIDE) && divider_done;
      if (take) begin
        ms_finished_q <= 1'b0;
        lf_finished_q <= 1'b0;
      end else begin
        if (ms_done) begin
          ms_finished_q <= 1'b1;
        end
        if (lf_done) begin
          lf_finished_q <= 1'b1;
        end
      end
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (pass_end && (pass_q == 3'd7)) begin
            state_q <= REFLECTED_WAIT;
          end
        end
        REFLECTED_WAIT: begin
          if (cordic_done) begin
            state_q <= DIRECT_WAIT;
          end
        end
        DIRECT_WAIT: begin
          if (cordic_done) begin
            state_q <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divider_done) begin
            state_q <= STATE_UPDATE;
          end
        end
        STATE_UPDATE: begin
          if (ms_smoothed_done) begin
            state_q <= LOOP_START;
          end
        end
        LOOP_START: begin
          if (nco_ready) begin
            state_q <= LOOP_UPDATE;
          end
        end
        LOOP_UPDATE: begin
          if (finish) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign ms_start = ms_start_q;
  assign ms_channel = context_channel;
  assign ms_weak = weak_q;
  assign ms_amplitude = amplitude;
  assign ms_delay = shape_q;
  assign ms_error = error_q;
  assign ms_prior = context_prior;
  assign ms_weights = weights_q;

  // The loop filter starts only into an empty NCO register, which then takes
  // the word straight from the filter's data pins.
  assign lf_start = (state_q == LOOP_START) && nco_ready;
  assign lf_channel = context_channel;
  assign lf_phase = theta_p_q;
  assign lf_correction = weak_q ? 16'd0 : ms_smoothed;
  assign lf_fold = fold_q;
  assign lf_gain = gain_q;

  // The estimate leaves at the end of the dump and is dropped when its buffer
  // is full.
  assign nco_push = (state_q == LOOP_UPDATE) && lf_done;
  assign nco_word = {4'd0, weak_q, context_type, context_channel, lf_nco_word};
  assign est_push = finish;
  assign est_word = {1'b0, none_q, weak_q, context_type, context_channel, ms_smoothed, error_q, ms_delay, amplitude};
  assign est_drop = est_push && !est_ready;
  assign dump_done = finish;
  assign busy = state_q != IDLE;

endmodule
