module mpc_dump_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [80:0]  head_data,
  output logic         head_pop,
  input  logic [127:0] chan_en,
  output logic         frame_error,
  input  logic         release_bank,
  output logic [1:0]   bank_full,
  output logic         project_sel,
  output logic [639:0] bank_taps,
  output logic [3:0]   bank_type,
  output logic [3:0]   prompt_index,
  output logic [6:0]   ctx_channel,
  output logic [1:0]   ctx_type,
  output logic [7:0]   ctx_elev,
  output logic [8:0]   ctx_azim,
  output logic         idle
);

  logic        is_header;
  logic        take;
  logic        write_header;
  logic        write_taps;
  logic        complete;
  logic [2:0]  discarded;
  logic [3:0]  error_total;
  logic [2:0]  expect_q;
  logic        keep;
  logic        fill_sel_q;
  logic        project_sel_q;
  logic [1:0]  full_q;
  logic [2:0]  error_pending_q;
  logic        error_q;
  logic [29:0] header [2];
  logic [29:0] ctx_header;

  // framing
  // expect_q is 0 while a header is due, else the number of the tap beat due
  assign is_header = head_data[80];
  assign take = head_valid && (!is_header || !full_q[fill_sel_q]);
  assign head_pop = take;
  assign write_header = take && is_header;
  assign write_taps = take && !is_header && (expect_q != 3'd0);
  assign complete = take && !is_header && (expect_q == 3'd4);

  // the channel enable counts as it reads when the last beat is taken
  assign keep = chan_en[header[fill_sel_q][6:0]];

  always_comb begin
    discarded = 3'd0;
    if (take && is_header) begin
      discarded = expect_q;
    end else if (take && (expect_q == 3'd0)) begin
      discarded = 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= '0;
    end else if (write_header) begin
      expect_q <= 3'd1;
    end else if (take && (expect_q != 3'd0)) begin
      expect_q <= complete ? 3'd0 : expect_q + 3'd1;
    end
  end

  // bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= '0;
      fill_sel_q <= 1'b0;
      project_sel_q <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (complete && keep && (fill_sel_q == k[0])) begin
          full_q[k] <= 1'b1;
        end else if (release_bank && (project_sel_q == k[0])) begin
          full_q[k] <= 1'b0;
        end
      end
      if (complete && keep) begin
        fill_sel_q <= !fill_sel_q;
      end
      if (release_bank) begin
        project_sel_q <= !project_sel_q;
      end
    end
  end

  assign bank_full = full_q;
  assign project_sel = project_sel_q;

  // tap storage, one gated group per tap beat
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        header_clk;
    logic [29:0] header_q;

    mpc_cg u_header_gate (
      .clk    (clk),
      .en     (write_header && (fill_sel_q == k[0])),
      .test_en(scan_en),
      .gclk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_q <= '0;
      end else begin
        header_q <= head_data[29:0];
      end
    end

    assign header[k] = header_q;
    assign bank_type[2*k +: 2] = header_q[8:7];

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic        group_clk;
      logic [79:0] group_q;

      mpc_cg u_gate (
        .clk    (clk),
        .en     (write_taps && (fill_sel_q == k[0]) && (expect_q == 3'(g + 1))),
        .test_en(scan_en),
        .gclk   (group_clk)
      );

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          group_q <= '0;
        end else begin
          group_q <= head_data[79:0];
        end
      end

      assign bank_taps[320*k + 80*g +: 80] = group_q;
    end
  end

  // dump context
  // the back end takes the context once, early in the projection and long
  // before the bank is freed, so it is read from the header without a copy
  assign ctx_header = header[project_sel_q];
  assign prompt_index = ctx_header[29:26];
  assign ctx_channel = ctx_header[6:0];
  assign ctx_type = ctx_header[8:7];
  assign ctx_elev = ctx_header[16:9];
  assign ctx_azim = ctx_header[25:17];

  // frame errors
  // the beats of a cut dump are counted at once, so the count is paid out as
  // one pulse a cycle
  assign error_total = 4'(error_pending_q) + 4'(discarded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= '0;
      error_q <= 1'b0;
    end else begin
      error_q <= (error_total != 4'd0);
      error_pending_q <= 3'(error_total - 4'(error_total != 4'd0));
    end
  end

  assign frame_error = error_q;
  assign idle = (full_q == 2'b00) && (error_pending_q == 3'd0);

  a_error_fits : assert property (
    @(posedge clk) disable iff (!rst_n) take |-> error_total <= 4'd8
  );

endmodule
