module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpc_tb_pkg::*;
  import port_timing::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int WATCH_CYCLES = 256;

  // From power-up the core reset reaches the partitions through the top's
  // two synchronizer flops and their own four retiming flops, so the core
  // outputs are checked from the eighth edge of the reset. The partitions
  // leave reset six edges after its release, two in the top and four of
  // their own.
  localparam int CORE_DEFINED = 8;
  localparam int PART_RELEASE = 6;

  // an idle ring word leaves two cycles after it arrives, behind the ring
  // reset's two synchronizer flops
  localparam int RING_PASS = 4;

  localparam bit [15:0] NODE_READ = {NODE, CMD_READ, 8'h00};
  localparam bit [15:0] NODE_COLLECT = {NODE, CMD_COLLECT, 8'h00};
  localparam int RING_TRIES = 50;

  `include "top_ports.svh"

  initial {clk_core, clk_ring, tck, rst_core_n, rst_ring_n, ring_in_valid, ring_in_data} = '0;

  // no dumps, and no scan
  assign {dump0_valid, dump1_valid, dump2_valid, dump3_valid} = '0;
  assign {dump0_data, dump1_data, dump2_data, dump3_data} = '0;
  assign {nco_ready, est_ready} = 2'b11;
  assign {test_mode, scan_en, scan_in} = '0;

  logic [3:0]  dump_ready;
  assign dump_ready = {dump3_ready, dump2_ready, dump1_ready, dump0_ready};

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

  // edges of each clock since power-up, and the phases of the check

  int core_edges = 0;
  int ring_edges = 0;
  int tap_edges = 0;
  bit tap_released = 1'b0;
  bit ring_traffic = 1'b0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_ring) ring_edges++;
  always @(posedge tck) tap_edges++;

  logic [1:0] ready_rule;
  logic [1:0] core_rule;
  logic [1:0] ring_valid_rule;
  logic [1:0] ring_data_rule;
  logic [1:0] tdo_rule;

  assign ready_rule = core_edges < CORE_DEFINED ? FREE :
                      core_edges <= CORE_RESET_CYCLES + PART_RELEASE ? EQUAL : KNOWN;
  assign core_rule = core_edges < CORE_DEFINED ? FREE : EQUAL;
  assign ring_valid_rule = ring_traffic ? FREE : EQUAL;
  assign ring_data_rule = ring_traffic || ring_edges <= RING_RESET_CYCLES + RING_PASS ? FREE : EQUAL;
  assign tdo_rule = tap_released ? KNOWN : FREE;

  // every output, in the window of its own clock
  port_watch #(.WIDTH(4), .NAME("dump_ready[3:0]"), .WINDOW(WEST_WINDOW)) u_dump_ready (clk_core, ready_rule, '0, dump_ready);
  port_watch #(.NAME("nco_valid"), .WINDOW(WEST_WINDOW)) u_nco_valid (clk_core, core_rule, '0, nco_valid);
  port_watch #(.WIDTH(48), .NAME("nco_data"), .WINDOW(WEST_WINDOW)) u_nco_data (clk_core, FREE, '0, nco_data);
  port_watch #(.NAME("est_valid"), .WINDOW(EAST_WINDOW)) u_est_valid (clk_core, core_rule, '0, est_valid);
  port_watch #(.WIDTH(64), .NAME("est_data"), .WINDOW(EAST_WINDOW)) u_est_data (clk_core, FREE, '0, est_data);
  port_watch #(.WIDTH(24), .NAME("scan_out"), .WINDOW(WEST_WINDOW)) u_scan_out (clk_core, EQUAL, '0, scan_out);
  port_watch #(.NAME("ring_out_valid"), .CLOCK("ring"), .WINDOW(RING_WINDOW)) u_ring_out_valid (clk_ring, ring_valid_rule, '0,
                                                                                                 ring_out_valid);
  port_watch #(.WIDTH(16), .NAME("ring_out_data"), .CLOCK("ring"), .WINDOW(RING_WINDOW)) u_ring_out_data (clk_ring, ring_data_rule,
                                                                                                          ring_in_data, ring_out_data);
  port_watch #(.NAME("tdo"), .CLOCK("tap"), .WINDOW(TAP_WINDOW)) u_tdo (tck, tdo_rule, '0, tdo);

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // register ring: a word goes in RING_INPUT after the mean arrival of an
  // edge, and every word that leaves is read over its output window

  typedef bit [15:0] packet_t[6];

  logic [15:0] ring_seen [$];
  corner_t timing = corner();
  int ring_window_misses = 0;

  always @(posedge clk_ring) begin
    fork
      begin
        logic early_valid;
        logic [15:0] early_data;
        #(RING_PERIOD + timing.ring - RING_WINDOW);
        early_valid = ring_out_valid;
        early_data = ring_out_data;
        #(RING_WINDOW - 1ps);
        if (ring_traffic && ring_out_valid === 1'b1) begin
          if (early_valid !== 1'b1 || early_data !== ring_out_data) ring_window_misses++;
          ring_seen.push_back(ring_out_data);
        end
      end
    join_none
  end

  task automatic ring_word(logic valid, logic [15:0] data);
    wait_until(next_point(RING_START, RING_PERIOD, timing.ring + RING_INPUT));
    ring_in_valid = valid;
    ring_in_data = data;
    #1ps;
  endtask

  // one packet through the node, and the six words that it leaves as
  task automatic ring_packet(input packet_t words, output packet_t returned, output bit complete);
    ring_seen.delete();
    foreach (words[i]) ring_word(1'b1, words[i]);
    ring_word(1'b0, '0);
    complete = 1'b0;
    for (int cycle = 0; cycle < 8 && !complete; cycle++) begin
      ring_word(1'b0, '0);
      complete = ring_seen.size() >= 6;
    end
    foreach (returned[i]) returned[i] = (i < ring_seen.size()) ? ring_seen[i] : 'x;
  endtask

  // status of the last accepted access, from a collect
  task automatic ring_collect(output logic [1:0] status, output packet_t returned);
    bit complete;
    ring_packet('{NODE_COLLECT, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0}, returned, complete);
    status = (complete && returned[0][15:4] == NODE_COLLECT[15:4] && returned[0][0] === 1'b1) ? returned[0][3:2] : 'x;
  endtask

  // a read, retried until the node accepts it, then collects until it is done
  task automatic ring_read(input bit [15:0] address, output logic [63:0] data);
    packet_t returned;
    logic [1:0] status;
    bit complete;
    data = 'x;
    for (int try = 0; try < RING_TRIES; try++) begin
      ring_packet('{NODE_READ, address, 16'h0, 16'h0, 16'h0, 16'h0}, returned, complete);
      if (complete && returned[0] === (NODE_READ | 16'h1)) break;
      if (try == RING_TRIES - 1) begin
        fail($sformatf("ring read of %h not accepted in %0d tries", address, RING_TRIES));
        return;
      end
    end
    for (int try = 0; try < RING_TRIES; try++) begin
      ring_collect(status, returned);
      if (status === STATUS_DONE) begin
        if (returned[1] !== address) fail($sformatf("ring collect of %h returned address %h", address, returned[1]));
        data = {returned[2], returned[3], returned[4], returned[5]};
        return;
      end
      if (status !== STATUS_PENDING) begin
        fail($sformatf("ring read of %h: collect status %b", address, status));
        return;
      end
    end
    fail($sformatf("ring read of %h still pending after %0d collects", address, RING_TRIES));
  endtask

  // register values that the interface gives after a core reset
  task automatic check_register(string name, bit [15:0] address, logic [63:0] expected, logic [63:0] mask);
    logic [63:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h): read %h, defined %h over mask %h", name, address, data, expected, mask));
    end else begin
      $display("PASS %s (%h): %h", name, address, data & mask);
    end
    if (mask != '1) $display("note %s (%h): bits %h read %h, not defined after reset", name, address, ~mask, data & ~mask);
  endtask

  task automatic check_registers();
    logic [1:0] status;
    packet_t returned;
    string names[9] = '{"GAIN0", "GAIN1", "GAIN2", "GAIN3", "BLEND", "FOLD", "CHAN_EN0", "CHAN_EN1", "COUNTS"};
    ring_collect(status, returned);
    if (status !== STATUS_NONE) fail($sformatf("collect after the ring reset: status %b, defined 00 (none)", status));
    else $display("PASS collect after the ring reset: status none");
    check_register("ID", ADDR_ID, 64'h0000_0001_A5C0_0001, '1);
    check_register("STATUS", ADDR_STATUS, 64'h0F, ~64'h40);
    check_register("SCRATCH", ADDR_SCRATCH, '0, '1);
    check_register("NCO_COUNT", ADDR_NCO_COUNT, '0, '1);
    for (int part = 0; part < 4; part++) begin
      foreach (names[i]) check_register($sformatf("u_part%0d %s", part, names[i]), part_addr(part, OFFSET_GAIN + 11'(i)), '0, '1);
    end
    if (ring_window_misses > 0) fail($sformatf("ring_out: %0d words not held over their output window", ring_window_misses));
  endtask

  // test access port: every data register as the interface gives it after
  // trst_n and the core reset

  task automatic check_scan(string name, bit [3:0] code, int length, logic [63:0] expected, logic [63:0] mask);
    logic [3:0] instruction;
    logic [63:0] data;
    u_tap.ir(code, instruction);
    if (instruction !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", instruction));
    u_tap.dr(length, '0, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: captured %h, defined %h over mask %h", name, data, expected, mask));
    else $display("PASS %s: %h", name, data & mask);
    if (mask != '1 >> (64 - length)) $display("note %s: bits %h captured %h, not defined", name, ~mask & ('1 >> (64 - length)), data & ~mask);
  endtask

  task automatic check_tap();
    logic [63:0] data;
    u_tap.moves(8'b0, 1);
    u_tap.dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n: %h, defined %h", data[31:0], IDCODE_VALUE));
    else $display("PASS IDCODE after trst_n: %h", data[31:0]);
    check_scan("MBIST_CTRL after trst_n", IR_MBIST_CTRL, 16, '0, 64'hFFFF);
    check_scan("MBIST_STATUS before a run", IR_MBIST_STATUS, 32, '0, 64'h7_FFFF);
    check_scan("MBIST_SIG before a run", IR_MBIST_SIG, 64, '0, '1);
    check_scan("BYPASS", IR_BYPASS, 1, '0, 64'h1);
  endtask

  // each reset for its minimum length from power-up, tms high while trst_n
  // rises, the core and ring resets released on a falling edge of their clocks
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring) rst_ring_n = 1'b1;
      end
      begin
        u_tap.reset(TAP_RESET_CYCLES);
        tap_released = 1'b1;
      end
    join
    $display("note %s corner: clock arrival clk_core %0.3f, clk_ring %0.3f, tck %0.3f ns", timing.name, timing.core / 1ns,
             timing.ring / 1ns, timing.tap / 1ns);
    fork
      check_tap();
      repeat (WATCH_CYCLES) @(posedge clk_core);
    join
    ring_traffic = 1'b1;
    check_registers();
    repeat (4) @(posedge clk_ring);
    report();
    $finish;
  end

  task automatic report();
    failures += u_dump_ready.report();
    failures += u_nco_valid.report();
    failures += u_nco_data.report();
    failures += u_est_valid.report();
    failures += u_est_data.report();
    failures += u_scan_out.report();
    failures += u_ring_out_valid.report();
    failures += u_ring_out_data.report();
    failures += u_tdo.report();
    failures += u_tap.report();
    if (failures == 0) begin
      $display("PASS reset: every output and register that the interface defines after the core, ring and TAP resets from unknown");
    end else begin
      $display("FAIL reset: %0d failures", failures);
    end
  endtask

  initial begin
    #1ms;
    fail("reset: no end within 1 ms");
    $finish;
  end

endmodule
