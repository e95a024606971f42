module mpc_ring_bridge (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        access_ready,
  output logic        link_idle,
  output logic        link_done,
  output logic        core_up,
  output logic [63:0] read_data,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        access_start,
  input  logic        access_done,
  input  logic [63:0] access_rdata
);

  logic        req_q;
  logic        ack_ring;
  logic        req_core;
  logic        armed_q;
  logic        busy_q;
  logic        dropped_q;
  logic        ack_q;
  logic [63:0] rdata_q;

  // ring side
  mpc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .d    (ack_q),
    .q    (ack_ring)
  );

  mpc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_core_up_sync (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .d    (core_rst_n),
    .q    (core_up)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
    end else if (req_q) begin
      if (ack_ring || !core_up) begin
        req_q <= 1'b0;
      end
    end else if (access_ready && !ack_ring && core_up) begin
      req_q <= 1'b1;
    end
  end

  assign link_idle = !req_q && !ack_ring;
  assign link_done = req_q && ack_ring;
  assign read_data = rdata_q;

  // core side
  // the request synchronizer leaves reset high, so after a core reset this
  // side arms only once it has seen the request low and never replays it
  mpc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (req_q),
    .q    (req_core)
  );

  assign access_start = armed_q && !busy_q && !ack_q && req_core;

  // a request that falls during the access was ended by a ring reset, so the
  // access completes without an acknowledge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      dropped_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_core) begin
        armed_q <= 1'b1;
      end
      if (access_start) begin
        busy_q <= 1'b1;
        dropped_q <= 1'b0;
      end else if (busy_q && access_done) begin
        busy_q <= 1'b0;
        ack_q <= req_core && !dropped_q;
      end else if (busy_q && !req_core) begin
        dropped_q <= 1'b1;
      end
      if (ack_q && !req_core) begin
        ack_q <= 1'b0;
      end
    end
  end

  // read data hold, without reset because the ring side may still take it on
  // an acknowledge that reaches it a few cycles into a core reset
  always_ff @(posedge clk_core) begin
    if (busy_q && access_done) begin
      rdata_q <= access_rdata;
    end
  end

endmodule
