module mpc_shape_reader #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mem_rst_n,
  input  logic                 scan_en,
  input  logic                 read_req,
  input  logic [8:0]           read_addr,
  input  logic                 sh_cfg_req,
  input  logic                 sh_cfg_write,
  input  logic [8:0]           sh_cfg_addr,
  input  logic [63:0]          sh_cfg_wdata,
  output logic                 sh_cfg_done,
  output logic [63:0]          sh_cfg_rdata,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_inv,
  input  logic [1:0]           bist_bg,
  input  logic                 bist_clear,
  output logic                 sh_bist_pass,
  output logic [63:0]          sh_bist_sig,
  output logic [63:0]          coef_word,
  input  logic                 first_step,
  input  logic [2:0]           tap_index_c,
  output logic [7:0]           first_coef,
  output logic                 idle
);

  logic                 cfg_pending_q;
  logic                 cfg_write_q;
  logic [8:0]           cfg_addr_q;
  logic                 cfg_issue;
  logic                 wdata_clk;
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [8:0]           addr_q;
  logic [63:0]          din_q;
  logic [63:0]          dout;
  logic                 rdata_clk;
  logic [63:0]          rdata_q;
  logic                 seq1_q;
  logic                 seq2_q;
  logic                 cfg1_q;
  logic                 cfg2_q;
  logic                 cfg3_q;
  logic                 read2_q;
  logic                 first_clk;
  logic [63:0]          first_q;
  logic [8*LANES-1:0]   first_tail_q;
  logic [63:0]          first_view;
  logic [7:0]           first_coef_q;

  // register access
  // the access waits for a cycle without a sequencer read
  assign cfg_issue = cfg_pending_q && !read_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
    end else begin
      if (sh_cfg_req) begin
        cfg_pending_q <= 1'b1;
        cfg_write_q <= sh_cfg_write;
        cfg_addr_q <= sh_cfg_addr;
      end else if (cfg_issue) begin
        cfg_pending_q <= 1'b0;
      end
    end
  end

  mpc_cg u_wdata_gate (
    .clk    (clk),
    .en     (sh_cfg_req && sh_cfg_write),
    .test_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else begin
      din_q <= sh_cfg_wdata;
    end
  end

  // macro command
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= read_req || cfg_issue;
      wen_q <= cfg_issue && cfg_write_q;
      ren_q <= read_req || (cfg_issue && !cfg_write_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (read_req || cfg_issue) begin
      addr_q <= read_req ? read_addr : cfg_addr_q;
    end
  end

  mpc_sram_512x64 u_shape_mem (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (din_q),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_inv  (bist_inv),
    .bist_bg   (bist_bg),
    .bist_clear(bist_clear),
    .bist_pass (sh_bist_pass),
    .bist_sig  (sh_bist_sig)
  );

  // read tags, one stage for the macro and one for the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq1_q <= 1'b0;
      seq2_q <= 1'b0;
      cfg1_q <= 1'b0;
      cfg2_q <= 1'b0;
      cfg3_q <= 1'b0;
      read2_q <= 1'b0;
    end else begin
      seq1_q <= read_req;
      seq2_q <= seq1_q;
      cfg1_q <= cfg_issue;
      cfg2_q <= cfg1_q;
      cfg3_q <= cfg2_q;
      read2_q <= seq1_q || (cfg1_q && !wen_q);
    end
  end

  // read data, registered next to the macro
  mpc_cg u_rdata_gate (
    .clk    (clk),
    .en     (read2_q),
    .test_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= dout;
    end
  end

  assign coef_word = rdata_q;
  assign sh_cfg_done = cfg3_q;
  assign sh_cfg_rdata = rdata_q;

  // shape 0 of the dump's type, for R of every shape
  // Its words are read with every round and loaded like a lane's, LANES cycles
  // ahead of their first tap, with the last LANES taps of the old word in the
  // tail.
  mpc_cg u_first_gate (
    .clk    (clk),
    .en     (first_step),
    .test_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      first_tail_q <= '0;
    end else begin
      first_q <= rdata_q;
      first_tail_q <= first_q[63 -: 8*LANES];
    end
  end

  assign first_view = {first_tail_q, first_q[63-8*LANES:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_coef_q <= '0;
    end else begin
      first_coef_q <= first_view[8*tap_index_c +: 8];
    end
  end

  assign first_coef = first_coef_q;
  assign idle = !cfg_pending_q && !seq1_q && !seq2_q && !cfg1_q && !cfg2_q && !cfg3_q;

  a_one_access : assert property (
    @(posedge clk) disable iff (!rst_n) sh_cfg_req |-> !cfg_pending_q && !cfg1_q && !cfg2_q
  );

endmodule
