module mpc_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_part,
  input  logic [3:0]   in_elev_frac,
  input  logic [3:0]   in_azim_frac,
  input  logic [127:0] word,
  output logic         out_valid,
  output logic [1:0]   out_part,
  output logic [39:0]  out_data
);

  logic [31:0]        word00;
  logic [31:0]        word01;
  logic [31:0]        word10;
  logic [31:0]        word11;

  logic               valid_q1;
  logic [1:0]         part_q1;
  logic [3:0]         elev_frac_q1;
  logic [3:0]         azim_frac_q1;
  logic [31:0]        word00_q1;

  logic [11:0]        diff01;
  logic signed [16:0] phase_slope;

  logic [4:0]         elev_rest;
  logic [4:0]         azim_rest;

  logic               valid_q2;
  logic [1:0]         part_q2;
  logic [4:0]         elev_rest_q2;
  logic [7:0]         weight10_q2;
  logic [7:0]         weight11_q2;
  logic [15:0]        amp_row_q2;
  logic [11:0]        delay_row_q2;
  logic [15:0]        phase_row_q2;
  logic [11:0]        base_q2;

  logic signed [21:0] phase_term00;

  logic               valid_q3;
  logic [1:0]         part_q3;
  logic [7:0]         weight10_q3;
  logic [7:0]         weight11_q3;
  logic [19:0]        amp_q3;
  logic [15:0]        delay_q3;
  logic [19:0]        phase_q3;
  logic [11:0]        base_q3;
  logic [11:0]        diff_q3;

  logic [19:0]        amp_sum;
  logic [15:0]        delay_sum;
  logic signed [20:0] phase_term10;

  logic               valid_q4;
  logic [1:0]         part_q4;
  logic [11:0]        amp_q4;
  logic [11:0]        delay_q4;
  logic [19:0]        phase_q4;
  logic [11:0]        diff_q4;
  logic [7:0]         weight11_q4;

  logic signed [20:0] phase_term11;
  logic [19:0]        phase_sum;

  function automatic logic [31:0] pick(input logic [127:0] words, input logic [1:0] part);
    pick = words[32*part +: 32];
  endfunction

  // one word of the lookup arrives in each of four cycles
  assign word00 = pick(word, in_part);
  assign word01 = pick(word, part_q1);
  assign word10 = pick(word, part_q2);
  assign word11 = pick(word, part_q3);

  // v00
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      part_q1 <= '0;
      elev_frac_q1 <= '0;
      azim_frac_q1 <= '0;
      word00_q1 <= '0;
    end else begin
      valid_q1 <= in_valid;
      part_q1 <= in_part;
      elev_frac_q1 <= in_elev_frac;
      azim_frac_q1 <= in_azim_frac;
      word00_q1 <= word00;
    end
  end

  // v01
  // g00 and g01 share the first row (16 - f_a) v00 + f_a v01, which is
  // weighted by 16 - f_e with v10, so the row takes multiplies by 4-bit
  // fractions only
  assign elev_rest = 5'd16 - {1'b0, elev_frac_q1};
  assign azim_rest = 5'd16 - {1'b0, azim_frac_q1};
  assign diff01 = word01[31:20] - word00_q1[31:20];
  assign phase_slope = $signed(diff01) * $signed({1'b0, azim_frac_q1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q2 <= 1'b0;
      part_q2 <= '0;
      elev_rest_q2 <= '0;
      weight10_q2 <= '0;
      weight11_q2 <= '0;
      amp_row_q2 <= '0;
      delay_row_q2 <= '0;
      phase_row_q2 <= '0;
      base_q2 <= '0;
    end else begin
      valid_q2 <= valid_q1;
      part_q2 <= part_q1;
      elev_rest_q2 <= elev_rest;
      weight10_q2 <= 8'(elev_frac_q1) * 8'(azim_rest);
      weight11_q2 <= 8'(elev_frac_q1) * 8'(azim_frac_q1);
      amp_row_q2 <= 16'(azim_rest) * 16'(word00_q1[11:0]) + 16'(azim_frac_q1) * 16'(word01[11:0]);
      delay_row_q2 <= 12'(azim_rest) * 12'(word00_q1[19:12]) + 12'(azim_frac_q1) * 12'(word01[19:12]);
      phase_row_q2 <= phase_slope[15:0];
      base_q2 <= word00_q1[31:20];
    end
  end

  // v10
  // the phase sum starts from p00 << 8, so the final >>> 4 also adds p00 << 4
  // and the sum is only needed modulo 2^20; each phase difference is
  // registered before it is weighted
  assign phase_term00 = $signed({1'b0, elev_rest_q2}) * $signed(phase_row_q2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q3 <= 1'b0;
      part_q3 <= '0;
      weight10_q3 <= '0;
      weight11_q3 <= '0;
      amp_q3 <= '0;
      delay_q3 <= '0;
      phase_q3 <= '0;
      base_q3 <= '0;
      diff_q3 <= '0;
    end else begin
      valid_q3 <= valid_q2;
      part_q3 <= part_q2;
      weight10_q3 <= weight10_q2;
      weight11_q3 <= weight11_q2;
      amp_q3 <= 20'(elev_rest_q2) * 20'(amp_row_q2) + 20'(weight10_q2) * 20'(word10[11:0]);
      delay_q3 <= 16'(elev_rest_q2) * 16'(delay_row_q2) + 16'(weight10_q2) * 16'(word10[19:12]);
      phase_q3 <= {base_q2, 8'd0} + phase_term00[19:0];
      base_q3 <= base_q2;
      diff_q3 <= word10[31:20] - base_q2;
    end
  end

  // v11
  assign amp_sum = amp_q3 + 20'(weight11_q3) * 20'(word11[11:0]);
  assign delay_sum = delay_q3 + 16'(weight11_q3) * 16'(word11[19:12]);
  assign phase_term10 = $signed({1'b0, weight10_q3}) * $signed(diff_q3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q4 <= 1'b0;
      part_q4 <= '0;
      amp_q4 <= '0;
      delay_q4 <= '0;
      phase_q4 <= '0;
      diff_q4 <= '0;
      weight11_q4 <= '0;
    end else begin
      valid_q4 <= valid_q3;
      part_q4 <= part_q3;
      amp_q4 <= amp_sum[19:8];
      delay_q4 <= delay_sum[15:4];
      phase_q4 <= phase_q3 + phase_term10[19:0];
      diff_q4 <= word11[31:20] - base_q3;
      weight11_q4 <= weight11_q3;
    end
  end

  // last phase term
  assign phase_term11 = $signed({1'b0, weight11_q4}) * $signed(diff_q4);
  assign phase_sum = phase_q4 + phase_term11[19:0];

  assign out_valid = valid_q4;
  assign out_part = part_q4;
  assign out_data = {phase_sum[19:4], delay_q4, amp_q4};

endmodule
