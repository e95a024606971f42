module mpc_dump_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dump_valid,
  input  logic [95:0] dump_data,
  output logic        dump_ready,
  output logic        head_valid,
  output logic [80:0] head_data,
  input  logic        head_pop,
  output logic        empty
);

  localparam int DEPTH = 6;
  localparam int MARGIN = 4;

  logic        valid_q;
  logic        offered_q;
  logic        ready_q;
  logic        beat_clk;
  logic [80:0] beat_q;
  logic        push;
  logic        pop;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [80:0] entry [DEPTH];

  // boundary registers
  // the beat register loads whenever valid is high, and the beat counts only if
  // the sender also saw ready high, which keeps logic off the boundary hop
  mpc_cg u_beat_gate (
    .clk    (clk),
    .en     (dump_valid),
    .test_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else begin
      beat_q <= {dump_data[95], dump_data[79:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= dump_valid;
      offered_q <= ready_q;
    end
  end

  assign push = valid_q && offered_q;
  assign pop = head_pop && head_valid;

  // ready needs MARGIN free entries besides the boundary beat, two more than a
  // registered ready can still let in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (4'(count_q) + 4'(push)) <= 4'(DEPTH - MARGIN);
    end
  end

  assign dump_ready = ready_q;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [80:0] data_q;

    mpc_cg u_gate (
      .clk    (clk),
      .en     (push && (write_ptr_q == 3'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= beat_q;
      end
    end

    assign entry[i] = data_q;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 3'(DEPTH - 1)) ? 3'd0 : read_ptr_q + 3'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = (count_q != 3'd0);
  always_comb begin
    head_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr_q == 3'(i)) begin
        head_data = entry[i];
      end
    end
  end
  assign empty = !head_valid && !push;

  a_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) push |-> (count_q < 3'(DEPTH)) || pop
  );

endmodule
