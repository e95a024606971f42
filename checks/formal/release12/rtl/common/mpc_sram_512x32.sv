module mpc_sram_512x32 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mem_rst_n,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0]       addr,
  input  logic [31:0]      din,
  output logic [31:0]      dout,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_inv,
  input  logic [1:0]       bist_bg,
  input  logic             bist_clear,
  output logic             bist_pass,
  output logic [31:0]      bist_sig
);

  logic             macro_bist_en;
  logic             macro_bist_men;
  logic             macro_bist_wen;
  logic             macro_bist_ren;
  logic [8:0]       macro_bist_addr;
  logic [31:0]      macro_bist_din;

  mpc_bist_collar #(
    .WIDTH(32),
    .DEPTH(512)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_rst_n      (mem_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_inv       (bist_inv),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .bist_pass      (bist_pass),
    .bist_sig       (bist_sig),
    .macro_bist_en  (macro_bist_en),
    .macro_bist_men (macro_bist_men),
    .macro_bist_wen (macro_bist_wen),
    .macro_bist_ren (macro_bist_ren),
    .macro_bist_addr(macro_bist_addr),
    .macro_bist_din (macro_bist_din),
    .macro_dout     (dout)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (macro_bist_en),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (macro_bist_wen),
    .A_BIST_REN (macro_bist_ren),
    .A_BIST_ADDR(macro_bist_addr),
    .A_BIST_DIN (macro_bist_din),
    .A_BIST_BM  ({32{1'b1}})
  );

  // The macro must see no access on either port in the cycle before, of and
  // after a change of A_BIST_EN.
  a_switch_before : assert property (
    @(posedge clk) (macro_bist_en != $past(macro_bist_en)) |->
      !$past(men) && !$past(macro_bist_men) && !men && !macro_bist_men
  );

  a_switch_after : assert property (
    @(posedge clk) ($past(macro_bist_en) != $past(macro_bist_en, 2)) |-> !men && !macro_bist_men
  );

endmodule
