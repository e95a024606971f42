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

  logic               valid_q1;
  logic [1:0]         part_q1;
  logic [3:0]         elev_frac_q1;
  logic [3:0]         azim_frac_q1;

  logic [4:0]         elev_rest;
  logic [4:0]         azim_rest;

  logic               valid_q2;
  logic [1:0]         part_q2;
  logic [8:0]         weight00_q2;
  logic [7:0]         weight01_q2;
  logic [7:0]         weight10_q2;
  logic [7:0]         weight11_q2;

  logic [31:0]        word00;
  logic [31:0]        word01;
  logic [31:0]        word10;
  logic [31:0]        word11;

  logic               valid_q3;
  logic [1:0]         part_q3;
  logic [19:0]        amp_q3;
  logic [15:0]        delay_q3;
  logic [11:0]        base_q3;
  logic [7:0]         weight01_q3;
  logic [7:0]         weight10_q3;
  logic [7:0]         weight11_q3;

  logic               valid_q4;
  logic [1:0]         part_q4;
  logic [19:0]        amp_q4;
  logic [15:0]        delay_q4;
  logic [11:0]        base_q4;
  logic signed [11:0] diff_q4;
  logic [7:0]         weight01_q4;
  logic [7:0]         weight10_q4;
  logic [7:0]         weight11_q4;

  logic signed [19:0] phase_term01;
  logic               valid_q5;
  logic [1:0]         part_q5;
  logic [19:0]        amp_q5;
  logic [15:0]        delay_q5;
  logic [11:0]        base_q5;
  logic [19:0]        phase_q5;
  logic signed [11:0] diff_q5;
  logic [7:0]         weight10_q5;
  logic [7:0]         weight11_q5;

  logic [19:0]        amp_sum;
  logic [15:0]        delay_sum;
  logic signed [19:0] phase_term10;
  logic               valid_q6;
  logic [1:0]         part_q6;
  logic [11:0]        amp_q6;
  logic [11:0]        delay_q6;
  logic [19:0]        phase_q6;
  logic signed [11:0] diff_q6;
  logic [7:0]         weight11_q6;

  logic signed [19:0] phase_term11;
  logic [19:0]        phase_sum;

  function automatic logic [31:0] pick(input logic [127:0] words, input logic [1:0] part);
    pick = words[32*part +: 32];
  endfunction

  // entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      part_q1 <= '0;
      elev_frac_q1 <= '0;
      azim_frac_q1 <= '0;
    end else begin
      valid_q1 <= in_valid;
      part_q1 <= in_part;
      elev_frac_q1 <= in_elev_frac;
      azim_frac_q1 <= in_azim_frac;
    end
  end

  // bilinear weights
  assign elev_rest = 5'd16 - {1'b0, elev_frac_q1};
  assign azim_rest = 5'd16 - {1'b0, azim_frac_q1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q2 <= 1'b0;
      part_q2 <= '0;
      weight00_q2 <= '0;
      weight01_q2 <= '0;
      weight10_q2 <= '0;
      weight11_q2 <= '0;
    end else begin
      valid_q2 <= valid_q1;
      part_q2 <= part_q1;
      weight00_q2 <= 9'(elev_rest) * 9'(azim_rest);
      weight01_q2 <= 8'(elev_rest) * 8'(azim_frac_q1);
      weight10_q2 <= 8'(elev_frac_q1) * 8'(azim_rest);
      weight11_q2 <= 8'(elev_frac_q1) * 8'(azim_frac_q1);
    end
  end

  // one word of the lookup arrives in each of the next four cycles
  assign word00 = pick(word, part_q2);
  assign word01 = pick(word, part_q3);
  assign word10 = pick(word, part_q4);
  assign word11 = pick(word, part_q5);

  // v00
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q3 <= 1'b0;
      part_q3 <= '0;
      amp_q3 <= '0;
      delay_q3 <= '0;
      base_q3 <= '0;
      weight01_q3 <= '0;
      weight10_q3 <= '0;
      weight11_q3 <= '0;
    end else begin
      valid_q3 <= valid_q2;
      part_q3 <= part_q2;
      amp_q3 <= 20'(weight00_q2) * 20'(word00[11:0]);
      delay_q3 <= 16'(weight00_q2) * 16'(word00[19:12]);
      base_q3 <= word00[31:20];
      weight01_q3 <= weight01_q2;
      weight10_q3 <= weight10_q2;
      weight11_q3 <= weight11_q2;
    end
  end

  // v01
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q4 <= 1'b0;
      part_q4 <= '0;
      amp_q4 <= '0;
      delay_q4 <= '0;
      base_q4 <= '0;
      diff_q4 <= '0;
      weight01_q4 <= '0;
      weight10_q4 <= '0;
      weight11_q4 <= '0;
    end else begin
      valid_q4 <= valid_q3;
      part_q4 <= part_q3;
      amp_q4 <= amp_q3 + 20'(weight01_q3) * 20'(word01[11:0]);
      delay_q4 <= delay_q3 + 16'(weight01_q3) * 16'(word01[19:12]);
      base_q4 <= base_q3;
      diff_q4 <= word01[31:20] - base_q3;
      weight01_q4 <= weight01_q3;
      weight10_q4 <= weight10_q3;
      weight11_q4 <= weight11_q3;
    end
  end

  // v10
  // the phase sum starts from p00 << 8, so the final >>> 4 also adds p00 << 4
  // and the sum is only needed modulo 2^20
  assign phase_term01 = 20'($signed({1'b0, weight01_q4})) * 20'(diff_q4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q5 <= 1'b0;
      part_q5 <= '0;
      amp_q5 <= '0;
      delay_q5 <= '0;
      base_q5 <= '0;
      phase_q5 <= '0;
      diff_q5 <= '0;
      weight10_q5 <= '0;
      weight11_q5 <= '0;
    end else begin
      valid_q5 <= valid_q4;
      part_q5 <= part_q4;
      amp_q5 <= amp_q4 + 20'(weight10_q4) * 20'(word10[11:0]);
      delay_q5 <= delay_q4 + 16'(weight10_q4) * 16'(word10[19:12]);
      base_q5 <= base_q4;
      phase_q5 <= {base_q4, 8'd0} + phase_term01;
      diff_q5 <= word10[31:20] - base_q4;
      weight10_q5 <= weight10_q4;
      weight11_q5 <= weight11_q4;
    end
  end

  // v11
  assign amp_sum = amp_q5 + 20'(weight11_q5) * 20'(word11[11:0]);
  assign delay_sum = delay_q5 + 16'(weight11_q5) * 16'(word11[19:12]);
  assign phase_term10 = 20'($signed({1'b0, weight10_q5})) * 20'(diff_q5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q6 <= 1'b0;
      part_q6 <= '0;
      amp_q6 <= '0;
      delay_q6 <= '0;
      phase_q6 <= '0;
      diff_q6 <= '0;
      weight11_q6 <= '0;
    end else begin
      valid_q6 <= valid_q5;
      part_q6 <= part_q5;
      amp_q6 <= amp_sum[19:8];
      delay_q6 <= delay_sum[15:4];
      phase_q6 <= phase_q5 + phase_term10;
      diff_q6 <= word11[31:20] - base_q5;
      weight11_q6 <= weight11_q5;
    end
  end

  // last phase term
  assign phase_term11 = 20'($signed({1'b0, weight11_q6})) * 20'(diff_q6);
  assign phase_sum = phase_q6 + phase_term11;

  assign out_valid = valid_q6;
  assign out_part = part_q6;
  assign out_data = {phase_sum[19:4], delay_q6, amp_q6};

endmodule
