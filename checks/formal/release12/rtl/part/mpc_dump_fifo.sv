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

  logic        valid_q;
  logic        offered_q;
  logic        ready_q;
  logic        beat_clk;
  logic [80:0] beat_q;
  logic        push;
  logic        pop;
  logic        wait_header;
  logic        wait_spare;
  logic        header_valid_q;
  logic        header_clk;
  logic [29:0] header_q;
  logic        spare_valid_q;
  logic        spare_clk;
  logic [80:0] spare_q;
  logic        header_valid_next;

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

  // waiting beats
  // Only a header waits for a bank, so a boundary beat that is not taken is a
  // header. The registered ready still lets one more beat in behind it, which
  // the spare entry holds. That beat always goes in the cycle after the header
  // does, because the header's bank stays open until its dump completes.
  assign wait_header = push && !header_valid_q && !spare_valid_q && !pop;
  assign wait_spare = push && header_valid_q;

  mpc_cg u_header_gate (
    .clk    (clk),
    .en     (wait_header),
    .test_en(scan_en),
    .gclk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
    end else begin
      header_q <= beat_q[29:0];
    end
  end

  mpc_cg u_spare_gate (
    .clk    (clk),
    .en     (wait_spare),
    .test_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_q <= '0;
    end else begin
      spare_q <= beat_q;
    end
  end

  assign header_valid_next = wait_header || (header_valid_q && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      header_valid_q <= header_valid_next;
      spare_valid_q <= wait_spare || (spare_valid_q && !(pop && !header_valid_q));
    end
  end

  // ready is low while a header waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !header_valid_next;
    end
  end

  assign dump_ready = ready_q;

  // head: the waiting header, then the spare beat, then the boundary beat
  assign head_valid = header_valid_q || spare_valid_q || push;
  assign head_data[80] = header_valid_q || (spare_valid_q ? spare_q[80] : beat_q[80]);
  assign head_data[79:30] = spare_valid_q ? spare_q[79:30] : beat_q[79:30];
  assign head_data[29:0] = header_valid_q ? header_q : (spare_valid_q ? spare_q[29:0] : beat_q[29:0]);
  assign empty = !head_valid;

  a_header_waits : assert property (
    @(posedge clk) disable iff (!rst_n) wait_header |-> beat_q[80]
  );

  a_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) push |-> !spare_valid_q
  );

  a_spare_goes : assert property (
    @(posedge clk) disable iff (!rst_n) spare_valid_q && !header_valid_q |-> head_pop
  );

endmodule
