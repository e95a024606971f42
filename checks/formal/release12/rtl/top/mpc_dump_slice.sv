module mpc_dump_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        part_rst_n,
  input  logic        bist_hold,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [95:0] out_data,
  input  logic        out_ready,
  output logic        part_ready,
  output logic        empty
);

  logic        stage1_q;
  logic        stage2_q;
  logic        stage3_q;
  logic        stage4_q;

  logic        open;
  logic        accept;
  logic        pass;
  logic        spare_next;
  logic        ready_q;
  logic        head_valid_q;
  logic [95:0] head_data_q;
  logic        spare_valid_q;
  logic [95:0] spare_data_q;

  // copy of the partition's reset retiming, plain flops as there, with no test bypass
  always_ff @(posedge clk) begin
    stage1_q <= part_rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign part_ready = stage4_q;

  // input register at the pins
  // the reset pin itself closes the ready flop, so the ready is low from the
  // first edge that sees the reset, before the synchronized reset acts
  assign open = rst_core_n && part_ready && !bist_hold;
  assign accept = in_valid && ready_q;
  assign pass = head_valid_q && out_ready;
  assign spare_next = spare_valid_q ? !pass : (accept && head_valid_q && !pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open && !spare_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      spare_valid_q <= 1'b0;
      spare_data_q <= '0;
    end else if (spare_valid_q) begin
      if (pass) begin
        head_data_q <= spare_data_q;
        spare_valid_q <= 1'b0;
      end
    end else if (accept) begin
      if (pass || !head_valid_q) begin
        head_valid_q <= 1'b1;
        head_data_q <= in_data;
      end else begin
        spare_valid_q <= 1'b1;
        spare_data_q <= in_data;
      end
    end else if (pass) begin
      head_valid_q <= 1'b0;
    end
  end

  assign in_ready = ready_q;

  // the head register drives the partition port across the band, within one cycle in run r6
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;

  assign empty = !head_valid_q;

endmodule
