module mpc_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic               done,
  output logic        [16:0] magnitude,
  output logic        [15:0] angle
);

  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic        [15:0] z_q;
  logic        [3:0]  step_q;
  logic               busy_q;
  logic               done_q;
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic        [15:0] step_angle;
  logic               vector_clk;

  // left half-plane turned half a turn
  always_comb begin
    if (x_in < 0) begin
      x_start = -18'(x_in);
      y_start = -18'(y_in);
    end else begin
      x_start = 18'(x_in);
      y_start = 18'(y_in);
    end
  end

  // atan 2^-i as a binary angle
  always_comb begin
    case (step_q)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;

  // one iteration a cycle
  mpc_cg u_vector_cg (
    .clk    (clk),
    .en     (start || busy_q),
    .test_en(scan_en),
    .gclk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
    end else if (start) begin
      x_q <= x_start;
      y_q <= y_start;
      z_q <= (x_in < 0) ? 16'h8000 : 16'h0000;
    end else if (y_q >= 0) begin
      x_q <= x_q + y_shifted;
      y_q <= y_q - x_shifted;
      z_q <= z_q + step_angle;
    end else begin
      x_q <= x_q - y_shifted;
      y_q <= y_q + x_shifted;
      z_q <= z_q - step_angle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && (step_q == 4'd15);
      if (start) begin
        step_q <= '0;
        busy_q <= 1'b1;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        busy_q <= (step_q != 4'd15);
      end
    end
  end

  assign done = done_q;
  assign magnitude = x_q[16:0];
  assign angle = z_q;

  // a start finds the previous vector finished
  a_start_idle : assert property (
    @(posedge clk) disable iff (!rst_n) start |-> !busy_q
  );

endmodule
