module mpc_sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 post_ready,
  input  logic [1:0]           bank_full,
  input  logic                 project_sel,
  input  logic [3:0]           bank_type,
  output logic                 release_bank,
  output logic [3:0]           tap_index_b,
  output logic [3:0]           tap_index_c,
  output logic                 prompt_window,
  output logic                 read_req,
  output logic [8:0]           read_addr,
  output logic [LANES-1:0]     coef_step,
  output logic                 first_step,
  output logic                 sum_first,
  output logic [LANES-1:0]     sum_en,
  output logic                 ctx_valid,
  output logic [LANES-1:0]     res_valid,
  output logic [LANES*6-1:0]   res_shape,
  output logic                 res_last,
  output logic                 idle
);

  // Each half of a round takes LANES + 1 shape words, one for every lane and
  // one for shape 0, which counts as lane LANES. The word of lane j is read
  // 4 + j cycles before its first tap is due and goes straight from the data
  // register into the lane, so the lanes take their words in turn and the
  // reads for the next round start in cycle NEXT_READ + 1.
  localparam int NEXT_READ = 13 - LANES;
  localparam int THIS_READ = 6 - LANES;

  logic                 start_bank;
  logic                 can_start;
  logic                 start_idle;
  logic                 start_chained;
  logic                 round_end;
  logic                 last_round;
  logic                 next_dump;
  logic                 this_half_slot;
  logic                 next_half_slot;
  logic [3:0]           read_lane;
  logic [6:0]           read_shape;
  logic                 stepping;
  logic                 ctx_load;
  logic [LANES-1:0]     lane_live;
  logic                 pre_q;
  logic                 active_q;
  logic                 chained_q;
  logic [3:0]           cycle_q;
  logic [6:0]           base_q;
  logic [1:0]           type_q;
  logic                 b_valid_q;
  logic                 b_first_round_q;
  logic                 b_first_q;
  logic                 b_last_q;
  logic                 b_last_round_q;
  logic [LANES-1:0]     b_live_q;
  logic [3:0]           b_index_q;
  logic                 c_valid_q;
  logic                 c_first_round_q;
  logic                 c_first_q;
  logic                 c_last_q;
  logic                 c_last_round_q;
  logic [LANES-1:0]     c_live_q;
  logic [3:0]           c_index_q;
  logic                 d_valid_q;
  logic                 d_first_q;
  logic                 d_last_q;
  logic                 d_last_round_q;
  logic [LANES-1:0]     d_live_q;
  logic                 ctx_valid_q;
  logic [LANES-1:0]     res_valid_q;
  logic                 res_last_q;
  logic [5:0]           res_base_q;

  // dump start
  // a dump whose bank is full by cycle NEXT_READ - 1 of the last round follows
  // with no gap, and a later one starts from idle after a short preamble
  assign last_round = (base_q + 7'(LANES)) >= 7'd64;
  assign round_end = active_q && (cycle_q == 4'd15);
  assign start_bank = active_q ? !project_sel : project_sel;
  assign can_start = bank_full[start_bank] && post_ready;
  assign start_idle = !active_q && !pre_q && can_start;
  assign start_chained = active_q && last_round && (cycle_q == 4'(NEXT_READ - 1)) && can_start;
  assign release_bank = round_end && last_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_q <= 1'b0;
      active_q <= 1'b0;
      chained_q <= 1'b0;
      cycle_q <= '0;
      base_q <= '0;
      type_q <= '0;
    end else begin
      if (start_idle) begin
        pre_q <= 1'b1;
      end else if (pre_q && (cycle_q == 4'd15)) begin
        pre_q <= 1'b0;
      end

      if (pre_q && (cycle_q == 4'd15)) begin
        active_q <= 1'b1;
      end else if (release_bank && !chained_q) begin
        active_q <= 1'b0;
      end

      if (start_chained) begin
        chained_q <= 1'b1;
      end else if (release_bank) begin
        chained_q <= 1'b0;
      end

      if (start_idle) begin
        cycle_q <= 4'(NEXT_READ);
      end else if (pre_q || active_q) begin
        cycle_q <= cycle_q + 4'd1;
      end

      if (pre_q || release_bank) begin
        base_q <= '0;
      end else if (round_end) begin
        base_q <= base_q + 7'(LANES);
      end

      if (start_idle || start_chained) begin
        type_q <= bank_type[2*start_bank +: 2];
      end
    end
  end

  // shape memory reads
  // cycles THIS_READ to 6 fetch the second half of this round's words, and
  // cycles NEXT_READ + 1 to 14 the first half of the next round's or next dump's
  assign this_half_slot = active_q && (cycle_q >= 4'(THIS_READ)) && (cycle_q <= 4'd6);
  assign next_half_slot = (pre_q || active_q) && (cycle_q > 4'(NEXT_READ)) && (cycle_q <= 4'd14);
  assign read_lane = this_half_slot ? 4'd6 - cycle_q : 4'd14 - cycle_q;
  assign next_dump = pre_q || (last_round && chained_q);

  always_comb begin
    if (read_lane == 4'(LANES)) begin
      read_shape = '0;
    end else if (this_half_slot) begin
      read_shape = base_q + 7'(read_lane);
    end else begin
      read_shape = next_dump ? 7'(read_lane) : base_q + 7'(LANES) + 7'(read_lane);
    end
  end

  assign read_req = (this_half_slot || (next_half_slot && (next_dump || !last_round))) && (read_shape < 7'd64);
  assign read_addr = {type_q, read_shape[5:0], this_half_slot};

  // Each word is loaded three cycles after its read, and the same edge moves
  // the last taps of the old word to the tail. The steps run one cycle past
  // a dump's last round, where the counter rests at 0, because lane 1 fills
  // its tail in cycle 0.
  assign stepping = pre_q || active_q || b_valid_q;

  for (genvar j = 0; j < LANES; j++) begin : g_step
    assign coef_step[j] = stepping && (cycle_q[2:0] == 3'(9 - j));
  end

  assign first_step = stepping && (cycle_q[2:0] == 3'(9 - LANES));

  // lane pipeline: index, tap select, fan-out and coefficient select, sum
  for (genvar j = 0; j < LANES; j++) begin : g_live
    assign lane_live[j] = (base_q + 7'(j)) < 7'd64;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_first_round_q <= 1'b0;
      b_first_q <= 1'b0;
      b_last_q <= 1'b0;
      b_last_round_q <= 1'b0;
      b_live_q <= '0;
      b_index_q <= '0;
      c_valid_q <= 1'b0;
      c_first_round_q <= 1'b0;
      c_first_q <= 1'b0;
      c_last_q <= 1'b0;
      c_last_round_q <= 1'b0;
      c_live_q <= '0;
      c_index_q <= '0;
      d_valid_q <= 1'b0;
      d_first_q <= 1'b0;
      d_last_q <= 1'b0;
      d_last_round_q <= 1'b0;
      d_live_q <= '0;
    end else begin
      b_valid_q <= active_q;
      b_first_round_q <= (base_q == 7'd0);
      b_first_q <= (cycle_q == 4'd0);
      b_last_q <= (cycle_q == 4'd15);
      b_last_round_q <= last_round;
      b_live_q <= lane_live;
      b_index_q <= cycle_q;
      c_valid_q <= b_valid_q;
      c_first_round_q <= b_first_round_q;
      c_first_q <= b_first_q;
      c_last_q <= b_last_q;
      c_last_round_q <= b_last_round_q;
      c_live_q <= b_live_q;
      c_index_q <= b_index_q;
      d_valid_q <= c_valid_q;
      d_first_q <= c_first_q;
      d_last_q <= c_last_q;
      d_last_round_q <= c_last_round_q;
      d_live_q <= c_live_q;
    end
  end

  assign tap_index_b = b_index_q;
  assign tap_index_c = c_index_q;
  assign prompt_window = c_valid_q && c_first_round_q;
  assign sum_first = d_first_q;
  assign sum_en = {LANES{d_valid_q}} & d_live_q;

  // context and results
  // the context leaves once the prompt tap has been taken, a cycle ahead of the
  // first results
  assign ctx_load = c_valid_q && c_last_q && c_first_round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid_q <= 1'b0;
      res_valid_q <= '0;
      res_last_q <= 1'b0;
      res_base_q <= '0;
    end else begin
      ctx_valid_q <= ctx_load;
      res_valid_q <= {LANES{d_valid_q && d_last_q}} & d_live_q;
      res_last_q <= d_valid_q && d_last_q && d_last_round_q;
      if (res_valid_q[0]) begin
        res_base_q <= res_last_q ? 6'd0 : res_base_q + 6'(LANES);
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_shape
    assign res_shape[6*j +: 6] = res_base_q + 6'(j);
  end

  assign ctx_valid = ctx_valid_q;
  assign res_valid = res_valid_q;
  assign res_last = res_last_q;
  assign idle = !pre_q && !active_q && !b_valid_q && !c_valid_q && !d_valid_q && (res_valid_q == '0);

  a_release_full : assert property (
    @(posedge clk) disable iff (!rst_n) release_bank |-> bank_full[project_sel]
  );

endmodule
