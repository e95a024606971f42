module top_tap_vectors_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import port_timing::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int STEPS = 100;

  `include "top_ports.svh"

  initial {clk_core, clk_ring, tck, rst_core_n, rst_ring_n} = '0;

  // no traffic, and no scan
  assign {dump0_valid, dump1_valid, dump2_valid, dump3_valid} = '0;
  assign {dump0_data, dump1_data, dump2_data, dump3_data} = '0;
  assign {nco_ready, est_ready} = 2'b11;
  assign {ring_in_valid, ring_in_data} = '0;
  assign {test_mode, scan_en, scan_in} = '0;

  initial begin
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #(RING_START);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2) clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    #(TCK_START);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2) tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  tap_driver u_tap (.tck(tck), .tdo(tdo), .trst_n(trst_n), .tms(tms), .tdi(tdi));

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // the vector file, one tck cycle a line: cycle step trst_n tms tdi tdo
  typedef struct {
    int   cycle;
    int   step;
    logic trst_n;
    logic tms;
    logic tdi;
    logic tdo;
  } vector_t;

  vector_t vectors [$];

  function automatic void load(string path);
    int file;
    int line_number;
    string line;
    vector_t vector;
    string expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vectors: cannot read %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d %b %b %b %s", vector.cycle, vector.step, vector.trst_n, vector.tms, vector.tdi, expected) != 6 ||
          !(expected inside {"0", "1", "X"}) || vector.cycle != vectors.size()) begin
        fail($sformatf("vectors: line %0d of %s not understood: %s", line_number, path, line));
        break;
      end
      vector.tdo = (expected == "X") ? 1'bx : (expected == "1");
      vectors.push_back(vector);
    end
    $fclose(file);
  endfunction

  int compared [STEPS];
  int differing [STEPS];
  int first_cycle [STEPS];
  logic first_seen [STEPS];

  task automatic apply();
    logic seen;
    foreach (vectors[k]) begin
      u_tap.cycle(vectors[k].trst_n, vectors[k].tms, vectors[k].tdi, seen);
      if (vectors[k].tdo === 1'bx) continue;
      compared[vectors[k].step]++;
      if (seen !== vectors[k].tdo) begin
        if (differing[vectors[k].step] == 0) begin
          first_cycle[vectors[k].step] = vectors[k].cycle;
          first_seen[vectors[k].step] = seen;
        end
        differing[vectors[k].step]++;
      end
    end
  endtask

  // the core and ring resets low from cycle 0 for their minimum lengths,
  // released on a falling edge of their clocks
  initial begin
    string path;
    int total;
    int steps_compared;
    if (!$value$plusargs("vectors=%s", path)) path = "doc/tap/bist_vectors.txt";
    load(path);
    if (vectors.size() == 0) fail($sformatf("vectors: none in %s", path));
    foreach (vectors[k]) begin
      if (vectors[k].step >= STEPS) begin
        fail($sformatf("vectors: step %0d of cycle %0d beyond the bench's %0d", vectors[k].step, k, STEPS));
        vectors.delete();
        break;
      end
    end
    $display("note %0d cycles read from %s (%s corner, tck arrival %0.3f ns)", vectors.size(), path, u_tap.timing.name,
             u_tap.timing.tap / 1ns);

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring) rst_ring_n = 1'b1;
      end
      apply();
    join

    total = 0;
    steps_compared = 0;
    for (int step = 0; step < STEPS; step++) begin
      if (compared[step] == 0) continue;
      steps_compared++;
      total += compared[step];
      if (differing[step] > 0) begin
        fail($sformatf("step %0d: %0d of %0d tdo bits differ, first at cycle %0d (tdo %b, expected %b)", step, differing[step],
                       compared[step], first_cycle[step], first_seen[step], vectors[first_cycle[step]].tdo));
      end
    end
    if (total == 0) fail("vectors: no tdo bit compared");
    failures += u_tap.report();
    if (failures == 0) begin
      $display("PASS tap vectors: %0d cycles, %0d tdo bits in %0d steps as expected, X not compared", vectors.size(), total,
               steps_compared);
    end else begin
      $display("FAIL tap vectors: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    fail("tap vectors: no end within 1 ms");
    $finish;
  end

endmodule
