module mpc_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        part_capture,
  input  logic        part_upper,
  input  logic [63:0] part_rdata_lower,
  input  logic [63:0] part_rdata_upper,
  output logic [63:0] part_rdata,
  input  logic        model_capture,
  input  logic        model_upper,
  input  logic [31:0] model_rdata_lower,
  input  logic [31:0] model_rdata_upper,
  output logic [31:0] model_rdata,
  input  logic        sig_model,
  input  logic        sig_upper,
  input  logic [63:0] sig_part_lower,
  input  logic [63:0] sig_part_upper,
  input  logic [31:0] sig_model_lower,
  input  logic [31:0] sig_model_upper,
  output logic [63:0] signature
);

  logic        part_clk;
  logic        model_clk;
  logic [63:0] part_rdata_q;
  logic [31:0] model_rdata_q;
  logic [63:0] signature_q;

  // partition read data
  // the data registers clock only while an access of this column is outstanding
  mpc_cg u_part_gate (
    .clk    (clk),
    .en     (part_capture),
    .test_en(scan_en),
    .gclk   (part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rdata_q <= '0;
    end else if (part_upper) begin
      part_rdata_q <= part_rdata_upper;
    end else begin
      part_rdata_q <= part_rdata_lower;
    end
  end

  assign part_rdata = part_rdata_q;

  // model read data
  mpc_cg u_model_gate (
    .clk    (clk),
    .en     (model_capture),
    .test_en(scan_en),
    .gclk   (model_clk)
  );

  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) begin
      model_rdata_q <= '0;
    end else if (model_upper) begin
      model_rdata_q <= model_rdata_upper;
    end else begin
      model_rdata_q <= model_rdata_lower;
    end
  end

  assign model_rdata = model_rdata_q;

  // BIST signature
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature_q <= '0;
    end else if (sig_model) begin
      signature_q <= {32'd0, sig_upper ? sig_model_upper : sig_model_lower};
    end else begin
      signature_q <= sig_upper ? sig_part_upper : sig_part_lower;
    end
  end

  assign signature = signature_q;

endmodule
