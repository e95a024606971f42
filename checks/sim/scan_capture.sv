module scan_capture #(
  parameter int PORTS = 24
) (
  output logic             clk_core,
  output logic             clk_ring,
  output logic             rst_n,
  output logic             rst_ring_n,
  output logic             test_mode,
  output logic             scan_en,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import chain_lengths_pkg::*;
  import chain_names_pkg::*;

  localparam realtime SHIFT_PERIOD = 40ns;
  localparam realtime CAPTURE_PERIOD = 8.695ns;
  localparam realtime CAPTURE_HIGH = 4.347ns;
  localparam realtime OUTPUT_BUDGET = 16ns;
  localparam int PATTERNS = 4;
  localparam int SHOWN = 3;

  // +patterns=n runs the first n only
  int patterns;

  realtime arrival;
  bit arrival_known;
  realtime input_delay;
  int reset_low;
  int reset_high;
  string reference_file;
  string unload_file;
  string left_out_file;
  bit left_out [string];
  int longest;
  logic loaded [PATTERNS][PORTS][];
  logic unloaded [PATTERNS][PORTS][];

  // a 16-bit LFSR sequence from a seed of each port's own, all ones, all
  // zeros, and a second LFSR sequence
  task automatic make_patterns();
    bit [15:0] lfsr;
    for (int number = 0; number < PATTERNS; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        loaded[number][port] = new[LENGTH[port]];
        unloaded[number][port] = new[LENGTH[port]];
        lfsr = 16'h1D0F ^ 16'(number * 16'h2F35) ^ 16'(port * 16'h0B75);
        for (int position = 0; position < LENGTH[port]; position++) begin
          case (number)
            1: loaded[number][port][position] = 1'b1;
            2: loaded[number][port][position] = 1'b0;
            default: begin
              loaded[number][port][position] = lfsr[0];
              lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
            end
          endcase
          unloaded[number][port][position] = 1'bz;
        end
      end
    end
  endtask

  // the bits before load edge k (1 to longest): edge k puts its bit where
  // register longest - k ends, so a shorter chain drops the first bits
  function automatic logic [PORTS-1:0] load_bits(int number, int k);
    int position;
    load_bits = '0;
    if (number >= patterns) return load_bits;
    position = longest - k;
    for (int port = 0; port < PORTS; port++) begin
      if (position < LENGTH[port]) load_bits[port] = loaded[number][port][position];
    end
  endfunction

  // after the capture (k = 0) and after unload edge k scan_out shows
  // register L - 1 - k
  task automatic record(int number, int k, logic [PORTS-1:0] seen);
    for (int port = 0; port < PORTS; port++) begin
      if (LENGTH[port] - 1 - k >= 0) unloaded[number][port][LENGTH[port] - 1 - k] = seen[port];
    end
  endtask

  // One shift period from its rising edge. The inputs for the next edge
  // change input_delay after the clock arrival, and scan_out is strobed
  // 24 ns after it (40 ns less the 16 ns output budget), where the bit of
  // this edge is valid. rst_ring_n has no hold relation in the
  // constraints, so it follows the core reset at the falling edge.
  task automatic shift_cycle(input logic next_rst_n, input logic next_scan_en, input logic [PORTS-1:0] next_in,
                             output logic [PORTS-1:0] seen);
    clk_core = 1'b1;
    clk_ring = 1'b1;
    fork
      #(arrival + input_delay) begin
        rst_n = next_rst_n;
        scan_en = next_scan_en;
        scan_in = next_in;
      end
      #(SHIFT_PERIOD / 2) begin
        clk_core = 1'b0;
        clk_ring = 1'b0;
        rst_ring_n = rst_n;
      end
      #(arrival + SHIFT_PERIOD - OUTPUT_BUDGET) seen = scan_out;
      #(SHIFT_PERIOD);
    join
  endtask

  // Two rising edges of clk_core one functional period apart, with clk_ring
  // held low so that no crossing is captured. scan_en fell a shift period
  // before the first and rises after the second, as the shift mode times it.
  task automatic capture_cycles(input logic [PORTS-1:0] next_in, output logic [PORTS-1:0] seen);
    clk_core = 1'b1;
    #(CAPTURE_HIGH) clk_core = 1'b0;
    #(CAPTURE_PERIOD - CAPTURE_HIGH) clk_core = 1'b1;
    fork
      #(CAPTURE_HIGH) clk_core = 1'b0;
      #(arrival + input_delay) begin
        scan_en = 1'b1;
        scan_in = next_in;
      end
      #(arrival + SHIFT_PERIOD - OUTPUT_BUDGET) seen = scan_out;
      #(SHIFT_PERIOD);
    join
  endtask

  initial begin
    logic [PORTS-1:0] seen;
    logic [PORTS-1:0] next_in;
    logic next_scan_en;
    bit last;
    int start_ns;

    if (!$value$plusargs("input_delay=%f", input_delay)) begin
      $display("FAIL capture: no +input_delay=<ns>");
      $finish;
    end
    if (!$value$plusargs("reference=%s", reference_file)) reference_file = "";
    if (!$value$plusargs("unload=%s", unload_file)) unload_file = "";
    if (reference_file == "" && unload_file == "") begin
      $display("FAIL capture: no +unload=<file> or +reference=<file>");
      $finish;
    end
    if (!$value$plusargs("reset_low=%d", reset_low) || !$value$plusargs("reset_high=%d", reset_high) ||
        reset_low < 1 || reset_high < 1) begin
      $display("FAIL capture: no +reset_low=<cycles> and +reset_high=<cycles> of at least 1");
      $finish;
    end
    if (reference_file != "" && !read_left_out()) $finish;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = PATTERNS;
    if (patterns < 1 || patterns > PATTERNS) begin
      $display("FAIL capture: +patterns=%0d, the bench has 1 to %0d", patterns, PATTERNS);
      $finish;
    end
    longest = 0;
    foreach (LENGTH[port]) longest = (LENGTH[port] > longest) ? LENGTH[port] : longest;
    make_patterns();

    clk_core = 1'b0;
    clk_ring = 1'b0;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // a timed run holds the clocks low while the first values settle
    if ($value$plusargs("clock_start_ns=%d", start_ns)) #(start_ns * 1ns);
    #(SHIFT_PERIOD / 2);

    // The tester's reset in test mode, reset_low edges with rst_core_n low
    // and reset_high edges high, scan_en low throughout, then the first
    // shift edge. It starts after the fourth edge, once the clock arrival is
    // known, so that the reset's edges are timed like the shift's. The edges
    // before it shift, because only scan_en opens every clock gate in test
    // mode, and the arrival is measured on the third.
    for (int cycle = 0; cycle < 3; cycle++) shift_cycle(1'b1, 1'b1, '0, seen);
    wait (arrival_known);
    for (int cycle = 0; cycle <= reset_low + reset_high; cycle++) begin
      last = cycle == reset_low + reset_high;
      shift_cycle(cycle >= reset_low, last, last ? load_bits(0, 1) : '0, seen);
    end

    // each load unloads the capture before it
    for (int number = 0; number <= patterns; number++) begin
      for (int k = 1; k <= longest; k++) begin
        next_in = (k < longest) ? load_bits(number, k + 1) : '0;
        next_scan_en = (k < longest) || number == patterns;
        shift_cycle(1'b1, next_scan_en, next_in, seen);
        if (number > 0) record(number - 1, k, seen);
      end
      if (number < patterns) begin
        capture_cycles(load_bits(number + 1, 1), seen);
        record(number, 0, seen);
      end
    end

    if (unload_file != "") write_unload();
    if (reference_file != "") compare();
    $finish;
  end

  // +left_out=<file> names registers whose bits are not compared, one a
  // line; without it every register is compared
  function automatic bit read_left_out();
    int file;
    string line;
    string register;
    if (!$value$plusargs("left_out=%s", left_out_file)) return 1;
    file = $fopen(left_out_file, "r");
    if (file == 0) begin
      $display("FAIL capture: the list of registers left out, %s, cannot be read", left_out_file);
      return 0;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", register) == 1 && register[0] != "#") left_out[register] = 1'b1;
    end
    $fclose(file);
    return 1;
  endfunction

  task automatic write_unload();
    int file;
    int unknown;
    int bits;
    file = $fopen(unload_file, "w");
    if (file == 0) begin
      $display("FAIL capture: %s cannot be written", unload_file);
      return;
    end
    unknown = 0;
    bits = 0;
    for (int number = 0; number < patterns; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        $fwrite(file, "pattern %0d port %0d ", number, port);
        for (int position = 0; position < LENGTH[port]; position++) begin
          $fwrite(file, "%b", unloaded[number][port][position]);
          bits++;
          if ($isunknown(unloaded[number][port][position])) unknown++;
        end
        $fwrite(file, "\n");
      end
    end
    $fclose(file);
    $display("%s capture unload: %0d patterns into %0d chains, %0d bits written to %s, %0d of them unknown",
             (reference_file == "") ? "PASS" : "note", patterns, PORTS, bits, unload_file, unknown);
  endtask

  // Every bit is compared but those of the registers left out, which are
  // counted along with how many of them differ.
  task automatic compare();
    int file;
    int number;
    int port;
    string text;
    string expected [PATTERNS][PORTS];
    int failures;
    int equal;
    int both_unknown;
    int known_here;
    int left_bits;
    int left_differ;
    int pattern_unknown;
    string first_unknown;

    file = $fopen(reference_file, "r");
    if (file == 0) begin
      $display("FAIL capture: the reference %s cannot be read", reference_file);
      return;
    end
    while ($fscanf(file, "pattern %d port %d %s\n", number, port, text) == 3) begin
      if (number >= 0 && number < PATTERNS && port >= 0 && port < PORTS) expected[number][port] = text;
    end
    $fclose(file);

    failures = 0;
    equal = 0;
    both_unknown = 0;
    known_here = 0;
    left_bits = 0;
    left_differ = 0;
    for (number = 0; number < patterns; number++) begin
      pattern_unknown = 0;
      first_unknown = "";
      for (port = 0; port < PORTS; port++) begin
        int differ;
        int lost;
        string shown;
        if (expected[number][port].len() != LENGTH[port]) begin
          failures++;
          $display("FAIL capture pattern %0d port %0d: the reference has %0d bits, the chain %0d",
                   number, port, expected[number][port].len(), LENGTH[port]);
          continue;
        end
        differ = 0;
        lost = 0;
        shown = "";
        for (int position = 0; position < LENGTH[port]; position++) begin
          logic bit_here;
          byte bit_there;
          bit_here = unloaded[number][port][position];
          bit_there = expected[number][port][position];
          if (left_out.exists(NAME[port][position])) begin
            left_bits++;
            if (bit_here !== ((bit_there == "1") ? 1'b1 : (bit_there == "0") ? 1'b0 : 1'bx)) left_differ++;
          end else if (bit_there inside {"0", "1"}) begin
            if ($isunknown(bit_here) || bit_here !== (bit_there == "1")) begin
              if ($isunknown(bit_here)) lost++;
              else differ++;
              if (differ + lost <= SHOWN)
                shown = {shown, (shown == "") ? "" : "; ", $sformatf("position %0d %s read %b, reference %s",
                                          position, NAME[port][position], bit_here, string'(bit_there))};
            end else begin
              equal++;
            end
          end else if ($isunknown(bit_here)) begin
            both_unknown++;
            pattern_unknown++;
            if (first_unknown == "") first_unknown = $sformatf("port %0d position %0d %s", port, position, NAME[port][position]);
          end else begin
            known_here++;
          end
        end
        if (differ + lost > 0) begin
          failures++;
          $display("FAIL capture pattern %0d port %0d: %0d of %0d bits differ from the zero-delay run and %0d are unknown where it has a value (%s)",
                   number, port, differ, LENGTH[port], lost, shown);
        end
      end
      $display("note capture pattern %0d: %0d bits unknown in both runs%s", number, pattern_unknown,
               (first_unknown == "") ? "" : {", the first at ", first_unknown});
    end

    if (left_out.num() > 0)
      $display("note capture: %0d bits of the %0d registers in %s not compared, %0d of them unlike the zero-delay run",
               left_bits, left_out.num(), left_out_file, left_differ);
    else
      $display("note capture: every register compared, none left out");
    if (known_here > 0)
      $display("note capture: %0d bits unknown in the zero-delay run have a value here", known_here);
    if (failures == 0)
      $display("PASS capture: %0d patterns into %0d chains, %0d bits equal to the zero-delay run, %0d unknown in both, %0d known here only, %0d left out (%s)",
               patterns, PORTS, equal, both_unknown, known_here, left_bits, reference_file);
    else
      $display("FAIL capture: %0d of %0d chain unloads differ from the zero-delay run", failures, patterns * PORTS);
  endtask

endmodule
