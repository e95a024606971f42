module scan_shift #(
  parameter int PORTS = 5,
  parameter bit TIMED = 1'b0
) (
  output logic             clk,
  output logic             rst_n,
  output logic             test_mode,
  output logic             scan_en,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import chain_lengths_pkg::*;

  localparam realtime PERIOD = 40ns;
  localparam int MARKER_LENGTH = 6;

  // In a timed run the ports follow the shift mode's constraints, counted
  // from the mean clock arrival at the registers, which the bench sets. The
  // inputs change input_delay after it, and scan_out is strobed where the
  // output budget leaves each bit valid: 24 ns after it (40 ns less the
  // 16 ns budget) for the bit of this edge, and at it for the bit before.
  localparam realtime OUTPUT_BUDGET = 16ns;
  realtime arrival;
  bit arrival_known;
  realtime input_delay;
  int reset_low;
  int reset_high;

  int longest;
  int cycles;
  int first_random;
  int order_reads [$];
  logic applied [PORTS][];
  logic high_phase [PORTS][];
  logic low_phase [PORTS][];
  int order_wrong [PORTS];
  int order_first [PORTS];

  function automatic int marker_start(int port);
    return 8 + 3 * port;
  endfunction

  function automatic logic pattern(int port, int index);
    return (index < 0) ? 1'bx : applied[port][index];
  endfunction

  // 0011 repeated, offset by the port number, with a run of six ones
  // between zeros at a place of its own so that crossed chains show, then a
  // 16-bit LFSR from a seed of the port's own. Registers a multiple of four
  // apart hold equal bits of 0011 and could trade places unseen without it.
  task automatic make_patterns();
    bit [15:0] lfsr;
    foreach (applied[port]) begin
      applied[port] = new[cycles + 1];
      lfsr = 16'hACE1 ^ 16'(port * 16'h1357);
      for (int index = 0; index <= cycles; index++) begin
        if (index >= first_random) begin
          applied[port][index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end else if (index >= marker_start(port) && index < marker_start(port) + MARKER_LENGTH) begin
          applied[port][index] = 1'b1;
        end else if (index == marker_start(port) - 1 || index == marker_start(port) + MARKER_LENGTH) begin
          applied[port][index] = 1'b0;
        end else begin
          applied[port][index] = ((index + port) % 4) >= 2;
        end
      end
    end
  endtask

  initial begin
    int start_ns;
    clk = 1'b0;
    if (TIMED && $value$plusargs("clock_start_ns=%d", start_ns)) #(start_ns * 1ns);
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // the next inputs, input_delay after the clock arrival in a timed run and
  // 5 ns after the edge in one without delays
  task automatic apply(input logic next_rst_n, input logic next_scan_en);
    if (TIMED) #(arrival + input_delay);
    else #5ns;
    rst_n = next_rst_n;
    scan_en = next_scan_en;
  endtask

  initial begin
    if (TIMED && !$value$plusargs("input_delay=%f", input_delay)) begin
      $display("FAIL scan shift: a timed run needs +input_delay=<ns>");
      $finish;
    end
    if (!$value$plusargs("reset_low=%d", reset_low) || !$value$plusargs("reset_high=%d", reset_high) ||
        reset_low < 1 || reset_high < 1) begin
      $display("FAIL scan shift: no +reset_low=<cycles> and +reset_high=<cycles> of at least 1");
      $finish;
    end
    longest = 0;
    foreach (LENGTH[port]) longest = (LENGTH[port] > longest) ? LENGTH[port] : longest;
    first_random = longest + 40;
    cycles = first_random + 2 * longest + 40;
    make_patterns();
    foreach (high_phase[port]) begin
      high_phase[port] = new[cycles + 1];
      low_phase[port] = new[cycles + 1];
      order_wrong[port] = 0;
      order_first[port] = -1;
    end

    // registers read once full of 0011 and 16 times full of the LFSR bits
    order_reads.push_back(first_random);
    for (int i = 0; i < 16; i++) order_reads.push_back(first_random + longest + 8 + i);

    // The tester's reset in test mode comes before the first shift, because
    // the partitions' reset retiming is not scanned and starts unknown:
    // reset_low edges with rst_core_n low and reset_high edges high, scan_en
    // low throughout. It starts after the fourth edge, once a timed run knows
    // the clock arrival. The edges before it shift, because only scan_en
    // opens every clock gate in test mode, and the arrival is measured on the
    // third.
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (3) @(posedge clk);
    if (TIMED) wait (arrival_known);
    @(posedge clk);
    apply(1'b0, 1'b0);
    repeat (reset_low) @(posedge clk);
    apply(1'b1, 1'b0);
    repeat (reset_high) @(posedge clk);

    // bit k of the pattern is applied after edge k
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      if (edge_index > 0) @(posedge clk);
      if (TIMED) begin
        fork
          #(arrival) for (int port = 0; port < PORTS; port++) high_phase[port][edge_index] = scan_out[port];
          #(arrival + input_delay) begin
            scan_en = 1'b1;
            for (int port = 0; port < PORTS; port++) scan_in[port] = pattern(port, edge_index);
          end
          #(arrival + PERIOD - OUTPUT_BUDGET) for (int port = 0; port < PORTS; port++) low_phase[port][edge_index] = scan_out[port];
        join
      end else begin
        #5ns;
        scan_en = 1'b1;
        for (int port = 0; port < PORTS; port++) scan_in[port] = pattern(port, edge_index);
        #10ns;
        for (int port = 0; port < PORTS; port++) high_phase[port][edge_index] = scan_out[port];
        @(negedge clk);
        #10ns;
        for (int port = 0; port < PORTS; port++) low_phase[port][edge_index] = scan_out[port];
      end
      if (edge_index inside {order_reads}) read_registers(edge_index);
    end
    check();
    $finish;
  end

  // register i of a chain holds the bit applied i + 1 edges before; u_order
  // of the bench lists the registers in the report's order
  task automatic read_registers(int loaded_edge);
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < LENGTH[port]; position++) begin
        if (u_order.register_value(port, position) !== pattern(port, loaded_edge - 1 - position)) begin
          order_wrong[port]++;
          if (order_first[port] < 0) order_first[port] = position;
        end
      end
    end
  endtask

  // The lockup latch at the end of a chain is open while the clock is low,
  // so after edge t a chain of L flops shows bit t - L in the low phase and
  // still holds bit t - L - 1 in the high phase.
  task automatic check();
    int failures;
    int length;
    int measured;
    int head;
    int compared;
    int wrong_low;
    int wrong_high;
    int first_wrong;
    string found;
    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      length = LENGTH[port];

      // The length is where the pattern's head, from its first bit through
      // the marker and 32 bits beyond, first comes out. The marker alone is
      // not enough, because the state that the reset leaves in the chain can
      // hold a run of six ones.
      measured = -1;
      head = marker_start(port) + MARKER_LENGTH + 32;
      for (int t = 1; t + head < cycles && measured < 0; t++) begin
        bit match;
        match = 1'b1;
        for (int i = 0; i < head && match; i++) match = low_phase[port][t + i] === pattern(port, i);
        if (match) measured = t;
      end

      compared = 0;
      wrong_low = 0;
      wrong_high = 0;
      first_wrong = -1;
      for (int t = length; t <= cycles; t++) begin
        compared++;
        if (low_phase[port][t] !== pattern(port, t - length)) begin
          wrong_low++;
          if (first_wrong < 0) first_wrong = t;
        end
        if (t > length && high_phase[port][t] !== pattern(port, t - length - 1)) begin
          wrong_high++;
          if (first_wrong < 0) first_wrong = t;
        end
      end

      found = (measured < 0) ? "pattern never seen" : $sformatf("length %0d", measured);
      if (measured == length && wrong_low == 0 && wrong_high == 0 && order_wrong[port] == 0) begin
        $display("PASS scan port %0d: length %0d, report %0d, %0d bits read back in both clock phases, %0d registers in the report's order at %0d reads (%s)",
                 port, measured, length, compared, length, order_reads.size(), ORIGIN[port]);
      end else begin
        failures++;
        $display("FAIL scan port %0d: %s, report %0d, %0d of %0d bits wrong in the low phase and %0d in the high phase (first after edge %0d), %0d wrong register values in %0d reads of %0d registers (first at position %0d) (%s)",
                 port, found, length, wrong_low, compared, wrong_high, first_wrong, order_wrong[port], order_reads.size(), length,
                 order_first[port], ORIGIN[port]);
      end
    end
    if (failures == 0) $display("PASS scan shift: %0d ports, %0d shift cycles at 40 ns", PORTS, cycles);
    else $display("FAIL scan shift: %0d of %0d ports", failures, PORTS);
  endtask

endmodule
