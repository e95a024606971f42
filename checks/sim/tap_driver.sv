module tap_driver (
  input  logic tck,
  input  logic tdo,
  output logic trst_n,
  output logic tms,
  output logic tdi
);

  timeunit 1ns;
  timeprecision 1ps;

  import port_timing::*;

  corner_t timing = corner();
  int window_misses = 0;
  int cycles = 0;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One tck cycle. trst_n, tms and tdi change TAP_INPUT after the mean
  // arrival of the rising edge, and tdo is read over the window that its
  // output delay leaves before the next rising edge arrives: it must hold
  // from TAP_WINDOW before that arrival until 1 ps before it.
  task automatic cycle(input logic reset_n, input logic mode, input logic data, output logic seen);
    logic early;
    wait_until(next_point(TCK_START, TCK_PERIOD, timing.tap + TAP_INPUT));
    trst_n = reset_n;
    tms = mode;
    tdi = data;
    #(TCK_PERIOD - TAP_INPUT - TAP_WINDOW);
    early = tdo;
    #(TAP_WINDOW - 1ps);
    seen = tdo;
    cycles++;
    if (early !== seen) begin
      window_misses++;
      if (window_misses <= 10) begin
        $display("FAIL tdo: %b at %0.3f ns and %b at %0.3f ns, not held over its output window", early,
                 ($realtime - TAP_WINDOW + 1ps) / 1ns, seen, $realtime / 1ns);
      end
    end
  endtask

  task automatic moves(bit [7:0] modes, int count);
    logic seen;
    for (int i = 0; i < count; i++) cycle(1'b1, modes[i], 1'b0, seen);
  endtask

  // Run-Test/Idle
  task automatic idle(int count);
    repeat (count) moves(8'b0, 1);
  endtask

  // from Run-Test/Idle through a shift state and back, least significant bit first
  task automatic shift(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    for (int i = 0; i < length; i++) cycle(1'b1, i == length - 1, value[i], captured[i]);
    moves(8'b01, 2);
  endtask

  task automatic ir(input bit [3:0] code, output logic [3:0] captured);
    logic [63:0] bits;
    moves(8'b0011, 4);
    shift(4, 64'(code), bits);
    captured = bits[3:0];
  endtask

  task automatic dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    moves(8'b001, 3);
    shift(length, value, captured);
  endtask

  // trst_n low for count cycles with tms high, then released with tms still high
  task automatic reset(int count);
    logic seen;
    repeat (count) cycle(1'b0, 1'b1, 1'b0, seen);
    cycle(1'b1, 1'b1, 1'b0, seen);
  endtask

  // 1 when tdo left its window
  function automatic bit report();
    if (window_misses > 0) begin
      $display("FAIL tdo window: %0d of %0d tck cycles", window_misses, cycles);
      return 1'b1;
    end
    $display("note tdo held over its window in all %0d tck cycles (%s corner, tck arrival %0.3f ns, inputs %0.3f ns after it)",
             cycles, timing.name, timing.tap / 1ns, TAP_INPUT / 1ns);
    return 1'b0;
  endfunction

endmodule
