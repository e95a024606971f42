module output_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter string VALID_NAME = "",
  parameter bit    ZERO = 1'b0
) (
  input logic             clk,
  input logic             active,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  int cycles = 0;
  int samples = 0;
  int wrong = 0;
  realtime first_wrong = 0;
  logic [WIDTH-1:0] first_value;
  logic [WIDTH-1:0] power_up;

  // before the first edge of any clock
  initial #1ns power_up = value;

  always @(posedge clk) begin
    if (active === 1'b1) begin
      cycles++;
      if (VALID_NAME == "" || valid === 1'b1) begin
        samples++;
        if ($isunknown(value) || (ZERO && value !== '0)) begin
          if (wrong == 0) begin
            first_wrong = $realtime;
            first_value = value;
          end
          wrong++;
        end
      end
    end
  end

  // 1 on a failure; a data output is only read while its valid is high
  function automatic bit report();
    string rule;
    string start;
    rule = ZERO ? "0" : "known";
    start = $isunknown(power_up) ? "unknown at power-up" : $sformatf("%b at power-up", power_up);
    if (VALID_NAME != "" && samples == 0) begin
      $display("note: %s not checked, %s stayed low over %0d cycles", NAME, VALID_NAME, cycles);
      return 1'b0;
    end
    if (samples == 0) begin
      $display("FAIL %s: never sampled", NAME);
      return 1'b1;
    end
    if (wrong > 0) begin
      $display("FAIL %s: not %s in %0d of %0d samples%s, first at %0.1f ns (%b), %s", NAME, rule, wrong, samples,
               (VALID_NAME != "") ? {" with ", VALID_NAME, " high"} : "", first_wrong / 1ns, first_value, start);
      return 1'b1;
    end
    $display("PASS %s: %s in all %0d samples%s, %s", NAME, rule, samples,
             (VALID_NAME != "") ? {" with ", VALID_NAME, " high"} : "", start);
    return 1'b0;
  endfunction

endmodule
