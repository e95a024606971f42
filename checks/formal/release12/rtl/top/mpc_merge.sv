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

  logic [3:0]       grant_q;
  logic [1:0]       last_q;
  logic [1:0]       pick;
  logic [1:0]       candidate;
  logic             found;
  logic             take;
  logic             free_next;
  logic             out_valid_q;
  logic [WIDTH+1:0] out_data_q;
  logic             sent_q;

  // round robin, starting after the last partition served
  always_comb begin
    pick = last_q;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (!found && in_valid[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  // a partition is granted one cycle ahead, and only when the output register
  // will be empty then, which keeps its ready straight from a flop
  assign take = |(grant_q & in_valid);
  assign free_next = !take && (!out_valid_q || out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
      last_q <= '0;
    end else begin
      grant_q <= '0;
      if (found && free_next) begin
        grant_q[pick] <= 1'b1;
        last_q <= pick;
      end
    end
  end

  assign in_ready = grant_q;

  // output register at the pins, with the antenna field added
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if (take) begin
      out_valid_q <= 1'b1;
      out_data_q <= {last_q, in_data[WIDTH*last_q +: WIDTH]};
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_valid_q && out_ready;
    end
  end

  assign sent = sent_q;
  assign empty = !out_valid_q;

  a_granted_word : assert property (
    @(posedge clk) disable iff (!rst_n) |grant_q |-> take && !out_valid_q
  );

endmodule
