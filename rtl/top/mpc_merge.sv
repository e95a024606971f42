module mpc_merge #(
  parameter int WIDTH = 46
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           in_valid,
  input  logic [4*WIDTH-1:0]   in_data,
  output logic [3:0]           in_ready,
  output logic                 out_valid,
  output logic [WIDTH+1:0]     out_data,
  input  logic                 out_ready,
  output logic                 sent,
  output logic                 empty
);

  logic [3:0]         held_valid;
  logic [4*WIDTH-1:0] held_data;
  logic [3:0]         take;
  logic [1:0]         last_q;
  logic [1:0]         pick;
  logic [1:0]         candidate;
  logic               found;
  logic               grant;
  logic               merge_ready;
  logic               sent_q;

  // input registers, one slice per partition
  for (genvar p = 0; p < 4; p++) begin : g_input
    mpc_skid #(
      .WIDTH(WIDTH)
    ) u_input (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (in_valid[p]),
      .in_data  (in_data[WIDTH*p +: WIDTH]),
      .in_ready (in_ready[p]),
      .out_valid(held_valid[p]),
      .out_data (held_data[WIDTH*p +: WIDTH]),
      .out_ready(take[p])
    );
  end

  // round robin, starting after the last partition served
  always_comb begin
    pick = last_q;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (!found && held_valid[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  assign grant = found && merge_ready;

  always_comb begin
    take = '0;
    take[pick] = grant;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (grant) begin
      last_q <= pick;
    end
  end

  // output registers at the pins, with the antenna field added
  mpc_skid #(
    .WIDTH(WIDTH + 2)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (grant),
    .in_data  ({pick, held_data[WIDTH*pick +: WIDTH]}),
    .in_ready (merge_ready),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_ready(out_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_valid && out_ready;
    end
  end

  assign sent = sent_q;
  assign empty = !(|held_valid) && !out_valid;

endmodule
