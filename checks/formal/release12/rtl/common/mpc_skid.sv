module mpc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             push;
  logic             pop;

  assign in_ready = !spare_valid_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

  assign push = in_valid && !spare_valid_q;
  assign pop = main_valid_q && out_ready;

  // the spare entry takes a beat that arrives while the output stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      main_data_q <= '0;
      spare_valid_q <= 1'b0;
      spare_data_q <= '0;
    end else if (spare_valid_q) begin
      if (pop) begin
        main_data_q <= spare_data_q;
        spare_valid_q <= 1'b0;
      end
    end else if (push) begin
      if (pop || !main_valid_q) begin
        main_valid_q <= 1'b1;
        main_data_q <= in_data;
      end else begin
        spare_valid_q <= 1'b1;
        spare_data_q <= in_data;
      end
    end else if (pop) begin
      main_valid_q <= 1'b0;
    end
  end

endmodule
