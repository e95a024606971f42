module mpc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [16:0] dividend,
  input  logic        start,
  input  logic [16:0] divisor,
  output logic        done,
  output logic [11:0] quotient
);

  // The dividend is loaded ahead of the start and the divisor must hold from
  // start to done. A zero divisor saturates like any ratio of 4096 or more.
  logic [16:0] remainder_q;
  logic [11:0] quotient_q;
  logic [3:0]  step_q;
  logic        busy_q;
  logic        done_q;
  logic        saturated_q;
  logic [17:0] shifted;
  logic [18:0] difference;

  // the two low dividend bits wait at the top of the quotient until shifted in
  assign shifted = {remainder_q, quotient_q[11]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      quotient_q <= '0;
      step_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      done_q <= busy_q && (step_q == 4'd11);
      if (load) begin
        remainder_q <= dividend;
      end else if (start) begin
        remainder_q <= {2'b00, remainder_q[16:2]};
        quotient_q <= {remainder_q[1:0], 10'd0};
        saturated_q <= {2'b00, remainder_q[16:2]} >= divisor;
        step_q <= '0;
        busy_q <= 1'b1;
      end else if (busy_q) begin
        if (!difference[18]) begin
          remainder_q <= difference[16:0];
        end else begin
          remainder_q <= shifted[16:0];
        end
        quotient_q <= {quotient_q[10:0], !difference[18]};
        step_q <= step_q + 4'd1;
        busy_q <= (step_q != 4'd11);
      end
    end
  end

  assign done = done_q;
  assign quotient = saturated_q ? 12'hFFF : quotient_q;

endmodule
