module mpc_tap_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [639:0] bank_taps,
  input  logic         project_sel,
  input  logic [3:0]   tap_index_b,
  input  logic [3:0]   tap_index_c,
  input  logic         prompt_window,
  input  logic [3:0]   prompt_index,
  output logic [19:0]  tap,
  output logic [9:0]   prompt_i,
  output logic [9:0]   prompt_q
);

  logic        bank_q;
  logic [19:0] select_q;
  logic [19:0] tap_q;
  logic        prompt_clk;
  logic [19:0] prompt_tap_q;

  // select, then a second register for the fan-out to the lanes
  // The select runs a cycle behind the sequencer's count, and so does the bank
  // select, because the bank is freed in the cycle that counts the last tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
      select_q <= '0;
      tap_q <= '0;
    end else begin
      bank_q <= project_sel;
      select_q <= bank_taps[20*{bank_q, tap_index_b} +: 20];
      tap_q <= select_q;
    end
  end

  assign tap = tap_q;

  // prompt tap, taken as it passes in the first round
  mpc_cg u_prompt_gate (
    .clk    (clk),
    .en     (prompt_window && (tap_index_c == prompt_index)),
    .test_en(scan_en),
    .gclk   (prompt_clk)
  );

  always_ff @(posedge prompt_clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_tap_q <= '0;
    end else begin
      prompt_tap_q <= select_q;
    end
  end

  assign prompt_i = prompt_tap_q[9:0];
  assign prompt_q = prompt_tap_q[19:10];

endmodule
