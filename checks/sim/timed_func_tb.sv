module timed_func_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpc_model_pkg::*;
  import mpc_tb_pkg::*;

  localparam real CORE_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  // port budgets of the constraints, against the mean clock arrival
  localparam real WEST_BUDGET = 3.9;
  localparam real EAST_BUDGET = 4.3;
  localparam real RING_BUDGET = 16.0;

  // the RTL has no clock tree: outputs are read 1 ns before the edge and
  // inputs change 1 ns after it
  localparam real RTL_READ = -1.0;
  localparam real RTL_INPUT = 2.0;

  // resets end on fixed cycles, so that the core domain of every run sees
  // the same cycles; each is held well past its minimum length
  localparam longint CORE_RELEASE = 64;
  localparam longint RING_RELEASE = 16;
  localparam int RING_RESET_CYCLES = 10;
  localparam int TAP_RESET_CYCLES = 3;
  localparam longint SETTLE_CYCLES = 80;

  `include "top_ports.svh"

  initial {clk_core, clk_ring, tck, rst_core_n, rst_ring_n, trst_n} = '0;
  initial {nco_ready, est_ready, ring_in_valid, ring_in_data} = {2'b11, 17'h0};

  // the dump ports by antenna
  logic [3:0] dump_valid = '0;
  logic [95:0] dump_data [4] = '{default: '0};
  logic [3:0] dump_ready;
  assign {dump3_valid, dump2_valid, dump1_valid, dump0_valid} = dump_valid;
  assign {dump3_data, dump2_data, dump1_data, dump0_data} = {dump_data[3], dump_data[2], dump_data[1], dump_data[0]};
  assign dump_ready = {dump3_ready, dump2_ready, dump1_ready, dump0_ready};

  // tms high holds the TAP in Test-Logic-Reset, and no scan
  assign {tms, tdi} = 2'b10;
  assign {test_mode, scan_en, scan_in} = '0;

  timed_probe probe ();

  // run control

  string test_name = "func";
  string corner = "rtl";
  string record_name = "";
  int record_file = 0;
  int seed = 1;
  int dumps = 40;
  longint traffic_cycle = 40000;
  int errors = 0;
  mpc_model model;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s (%0.3f ns)", test_name, message, $realtime);
    if (errors >= 40) begin
      $display("FAIL %s: too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic void record(string line);
    if (record_file != 0) $fdisplay(record_file, "%s", line);
  endfunction

  // clocks, from 100 ns on, after the start values have settled

  initial begin
    #100.0;
    forever begin
      #4.347 clk_core = 1'b1;
      #4.348 clk_core = 1'b0;
    end
  end

  initial begin
    #103.1;
    forever begin
      clk_ring = 1'b1;
      #20.0 clk_ring = 1'b0;
      #20.0;
    end
  end

  initial begin
    #107.3;
    forever begin
      tck = 1'b1;
      #25.0 tck = 1'b0;
      #25.0;
    end
  end

  longint core_edges = 0;
  longint ring_edges = 0;
  realtime core_edge_ns = 0.0;
  realtime ring_edge_ns = 0.0;
  always @(posedge clk_core) begin
    core_edges++;
    core_edge_ns = $realtime;
  end
  always @(posedge clk_ring) begin
    ring_edges++;
    ring_edge_ns = $realtime;
  end

  // port timing
  // Each domain has a tick, the external register's clock: it reads the
  // outputs that the block launched on the edge before, then changes the
  // inputs for the next edge after the input delay. In a netlist the tick is
  // the clock's arrival at the register that the constraints measure from.

  real core_read_ns = RTL_READ;
  real ring_read_ns = RTL_READ;
  real west_input_ns = RTL_INPUT;
  real east_input_ns = RTL_INPUT;
  real ring_input_ns = RTL_INPUT;
  bit timing_known = 1'b0;

  initial begin : port_timing
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("corner=%s", corner));
    // slow: inputs change as late as the budgets allow, fast: as early
    if (corner != "rtl") begin
      if (!probe.netlist) fail("a netlist corner without the netlist's probe");
      wait (probe.core_done && probe.ring_done);
      if (corner == "slow") begin
        core_read_ns = probe.core_arrival[0];
        ring_read_ns = probe.ring_arrival[0];
        west_input_ns = WEST_BUDGET;
        east_input_ns = EAST_BUDGET;
        ring_input_ns = RING_BUDGET;
      end else if (corner == "fast") begin
        core_read_ns = probe.core_arrival[1];
        ring_read_ns = probe.ring_arrival[1];
        west_input_ns = 0.0;
        east_input_ns = 0.0;
        ring_input_ns = 0.0;
      end else begin
        fail($sformatf("unknown corner %s", corner));
      end
      if (core_read_ns <= 0.0 || ring_read_ns <= 0.0) fail("no clock edge reached a reference register");
    end
    $display("note %s: outputs read %0.3f ns after the clk_core edge and %0.3f ns after the clk_ring edge", test_name,
             core_read_ns, ring_read_ns);
    $display("note %s: inputs change %0.3f ns (west), %0.3f ns (east) and %0.3f ns (ring) after that", test_name,
             west_input_ns, east_input_ns, ring_input_ns);
    timing_known = 1'b1;
  end

  // the time of each output's last change
  realtime ready_change [4] = '{default: 0.0};
  realtime nco_valid_change = 0.0;
  realtime nco_data_change = 0.0;
  realtime est_valid_change = 0.0;
  realtime est_data_change = 0.0;
  realtime ring_valid_change = 0.0;
  realtime ring_data_change = 0.0;

  for (genvar p = 0; p < 4; p++) begin : g_ready
    always @(dump_ready[p]) ready_change[p] = $realtime;
  end
  always @(nco_valid) nco_valid_change = $realtime;
  always @(nco_data) nco_data_change = $realtime;
  always @(est_valid) est_valid_change = $realtime;
  always @(est_data) est_data_change = $realtime;
  always @(ring_out_valid) ring_valid_change = $realtime;
  always @(ring_out_data) ring_data_change = $realtime;

  int window_faults = 0;

  function automatic void window(string name, realtime change, real budget);
    if (change > $realtime - budget) begin
      window_faults++;
      if (window_faults <= 20)
        fail($sformatf("%s changed %0.3f ns before the read, inside its %0.1f ns output window", name, $realtime - change, budget));
    end
  endfunction

  // core domain

  typedef struct {
    bit [47:0] nco;
    bit [63:0] est;
  } expect_t;

  bit [95:0] beats [4][$];
  expect_t nco_expect [4][$];
  expect_t est_expect [4][$];
  int nco_seen [4] = '{default: 0};
  int est_seen [4] = '{default: 0};
  int est_missing [4] = '{default: 0};
  int beats_taken [4] = '{default: 0};
  int nco_words = 0;
  int est_words = 0;
  longint first_word_cycle [4] = '{default: -1};
  longint last_beat_cycle = 0;

  longint core_cycle = 0;
  bit core_checks = 1'b0;
  bit traffic_armed = 1'b0;
  bit traffic_done = 1'b0;
  bit traffic_on = 1'b0;
  int nco_stalls = 0;
  int est_stalls = 0;

  function automatic void check_nco(logic [47:0] word);
    int p;
    expect_t entry;
    p = int'(word[47:46]);
    nco_seen[p]++;
    nco_words++;
    if (first_word_cycle[p] < 0) first_word_cycle[p] = core_cycle;
    record($sformatf("nco %0d %012h", core_cycle - traffic_cycle, word));
    if (nco_expect[p].size() == 0) begin
      fail($sformatf("antenna %0d: NCO word %012h with none expected", p, word));
      return;
    end
    entry = nco_expect[p].pop_front();
    if (word !== entry.nco)
      fail($sformatf("antenna %0d: NCO word %0d expected %012h got %012h", p, nco_seen[p], entry.nco, word));
  endfunction

  // an estimate may be dropped, so the block's are an in-order subsequence
  function automatic void check_est(logic [63:0] word);
    int p;
    expect_t entry;
    p = int'(word[63:62]);
    est_seen[p]++;
    est_words++;
    record($sformatf("est %0d %016h", core_cycle - traffic_cycle, word));
    while (est_expect[p].size() > 0) begin
      entry = est_expect[p].pop_front();
      if (word === entry.est) return;
      est_missing[p]++;
    end
    fail($sformatf("antenna %0d: estimate %0d, %016h, matches none expected", p, est_seen[p], word));
  endfunction

  bit [3:0] offered = '0;
  bit nco_ready_next = 1'b1;
  bit est_ready_next = 1'b1;
  int unknown_faults = 0;

  function automatic void unknown(string name);
    unknown_faults++;
    if (unknown_faults <= 20) fail($sformatf("%s unknown", name));
  endfunction

  // a pattern of the cycle number, the same in every run
  function automatic bit [7:0] cycle_hash(longint cycle, int salt);
    bit [31:0] value;
    value = 32'(cycle) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value[7:0];
  endfunction

  initial begin : core_ticks
    bit [3:0] ready;
    bit taken;
    wait (timing_known);
    @(posedge clk_core);
    if (core_read_ns >= 0.0) #(core_read_ns);
    else #(CORE_PERIOD + core_read_ns);
    forever begin
      core_cycle = core_edges + ((core_read_ns < 0.0) ? 1 : 0);
      core_checks = core_cycle >= CORE_RELEASE + SETTLE_CYCLES;
      traffic_on = traffic_armed && !traffic_done && core_cycle >= traffic_cycle;

      // outputs of the edge before
      if (core_checks) begin
        for (int p = 0; p < 4; p++) begin
          window($sformatf("dump%0d_ready", p), ready_change[p], WEST_BUDGET);
          if ($isunknown(dump_ready[p])) unknown($sformatf("dump%0d_ready", p));
        end
        window("nco_valid", nco_valid_change, WEST_BUDGET);
        window("est_valid", est_valid_change, EAST_BUDGET);
        if ($isunknown(nco_valid)) unknown("nco_valid");
        if ($isunknown(est_valid)) unknown("est_valid");
        if (nco_valid === 1'b1) begin
          window("nco_data", nco_data_change, WEST_BUDGET);
          if ($isunknown(nco_data)) unknown("nco_data");
        end
        if (est_valid === 1'b1) begin
          window("est_data", est_data_change, EAST_BUDGET);
          if ($isunknown(est_data)) unknown("est_data");
        end
      end

      // transfers on the edge of this tick, with the inputs set a tick ago
      ready = dump_ready;
      for (int p = 0; p < 4; p++) begin
        taken = offered[p] && ready[p] === 1'b1;
        if (taken) begin
          beats_taken[p]++;
          void'(beats[p].pop_front());
          last_beat_cycle = core_cycle;
        end
        if (taken || !offered[p]) offered[p] = traffic_on && beats[p].size() > 0;
      end
      if (core_checks && nco_valid === 1'b1 && nco_ready) check_nco(nco_data);
      if (core_checks && est_valid === 1'b1 && est_ready) check_est(est_data);
      if (core_checks && nco_valid === 1'b1 && !nco_ready) nco_stalls++;
      if (core_checks && est_valid === 1'b1 && !est_ready) est_stalls++;

      // inputs for the next edge; the ready inputs are low in about one
      // cycle in eight while traffic runs
      nco_ready_next = !traffic_on || cycle_hash(core_cycle, 1)[2:0] != 3'd0;
      est_ready_next = !traffic_on || cycle_hash(core_cycle, 2)[2:0] != 3'd0;
      for (int p = 0; p < 4; p++) begin
        dump_valid[p] <= #(west_input_ns) offered[p];
        if (offered[p]) dump_data[p] <= #(west_input_ns) beats[p][0];
      end
      nco_ready <= #(west_input_ns) nco_ready_next;
      est_ready <= #(east_input_ns) est_ready_next;
      // the reset is released in the middle of the cycle, away from the
      // synchronizer's edges
      rst_core_n <= #(CORE_PERIOD / 2.0) core_cycle >= CORE_RELEASE;

      #(CORE_PERIOD);
    end
  end

  // ring domain

  typedef struct {
    bit valid;
    bit [15:0] data;
    int seq;
    int pos;
    bit [15:0] header;
  } ring_word_t;

  ring_word_t ring_queue [$];
  ring_word_t ring_sent [8];
  bit ring_reset_sent [8] = '{default: 1'b1};
  bit [15:0] ring_result [int];
  int ring_seq = 0;
  longint ring_cycle = 0;
  bit ring_reset_req = 1'b1;
  bit ring_released = 1'b0;
  longint ring_checks_from = RING_RELEASE + 4;
  bit ring_checks = 1'b0;
  int ring_gap = 4;
  int ring_streak = 0;
  int ring_accepts = 0;
  int ring_refusals = 0;
  int ring_words_checked = 0;

  function automatic bit for_node(bit [15:0] header);
    return header[15:12] == NODE && !header[0];
  endfunction

  // every word comes out three ticks after it was driven: it is taken on the
  // next edge and registered again on the one after
  function automatic void ring_check(ring_word_t sent, bit touched);
    bit [3:0] command;
    if (touched) return;
    if (ring_checks) begin
      ring_words_checked++;
      window("ring_out_valid", ring_valid_change, RING_BUDGET);
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
    end
    if (!sent.valid) begin
      if (!ring_checks) return;
      window("ring_out_data", ring_data_change, RING_BUDGET);
      if (ring_out_valid !== 1'b0) fail($sformatf("ring: valid word out for an idle word in (tick %0d)", ring_cycle));
      else if (ring_out_data !== sent.data)
        fail($sformatf("ring: idle word %04h came out as %04h (bits %04h differ)", sent.data, ring_out_data, sent.data ^ ring_out_data));
      return;
    end
    if (ring_checks) begin
      window("ring_out_data", ring_data_change, RING_BUDGET);
      if ($isunknown(ring_out_data)) unknown("ring_out_data");
      if (ring_out_valid !== 1'b1) fail($sformatf("ring: word %04h did not come out", sent.data));
    end
    ring_result[sent.seq] = ring_out_data;
    if (!ring_checks) return;

    // the node marks the headers of its own reads and writes and fills its
    // collects; every other word passes as it is
    command = sent.header[11:8];
    if (for_node(sent.header) && command == CMD_COLLECT) begin
      if (sent.pos == 0 && (ring_out_data[15:4] !== sent.data[15:4] || ring_out_data[1:0] !== 2'b01))
        fail($sformatf("ring: collect header %04h came out as %04h", sent.data, ring_out_data));
    end else if (sent.pos == 0 && for_node(sent.header) && (command == CMD_WRITE || command == CMD_READ)) begin
      if (ring_out_data !== sent.data && ring_out_data !== (sent.data | 16'h0001))
        fail($sformatf("ring: header %04h came out as %04h", sent.data, ring_out_data));
    end else if (ring_out_data !== sent.data) begin
      fail($sformatf("ring: word %0d of packet %04h, %04h, came out as %04h (bits %04h differ)", sent.pos, sent.header,
                     sent.data, ring_out_data, sent.data ^ ring_out_data));
    end
  endfunction

  initial begin : ring_ticks
    int slot;
    bit touched;
    ring_word_t word;
    wait (timing_known);
    @(posedge clk_ring);
    if (ring_read_ns >= 0.0) #(ring_read_ns);
    else #(RING_PERIOD + ring_read_ns);
    forever begin
      ring_cycle = ring_edges + ((ring_read_ns < 0.0) ? 1 : 0);
      slot = int'(ring_cycle % 8);
      if (!ring_released && ring_cycle >= RING_RELEASE) begin
        ring_reset_req = 1'b0;
        ring_released = 1'b1;
      end
      ring_checks = ring_cycle >= ring_checks_from;

      // the word driven three ticks ago; a reset near it leaves it unchecked
      touched = 1'b0;
      for (int i = 0; i < 5; i++) touched |= ring_reset_sent[int'((ring_cycle + 8 - i) % 8)];
      if (ring_cycle >= 3) ring_check(ring_sent[int'((ring_cycle + 5) % 8)], touched);

      word = '{valid: 1'b0, data: {cycle_hash(ring_cycle, 3), cycle_hash(ring_cycle, 4)}, seq: -1, pos: 0, header: 16'h0};
      if (!ring_reset_req && ring_queue.size() > 0) word = ring_queue.pop_front();
      if (!word.valid) word.data = {cycle_hash(ring_cycle, 3), cycle_hash(ring_cycle, 4)};
      if (ring_reset_req) begin
        foreach (ring_queue[i]) ring_result[ring_queue[i].seq] = 16'h0000;
        ring_queue.delete();
      end
      ring_sent[slot] = word;
      ring_reset_sent[slot] = ring_reset_req;
      ring_in_valid <= #(ring_input_ns) word.valid;
      ring_in_data <= #(ring_input_ns) word.data;
      rst_ring_n <= #(RING_PERIOD / 2.0) !ring_reset_req;

      #(RING_PERIOD);
    end
  end

  // ring master

  int ring_tag = 0;

  function automatic bit [15:0] ring_header(bit [3:0] command);
    ring_tag = (ring_tag + 1) % 16;
    return {NODE, command, 4'(ring_tag), 4'b0000};
  endfunction

  function automatic int ring_push(bit [15:0] words [6]);
    int first;
    first = ring_seq;
    for (int i = 0; i < 6; i++) begin
      ring_queue.push_back('{valid: 1'b1, data: words[i], seq: ring_seq, pos: i, header: words[0]});
      ring_seq++;
    end
    return first;
  endfunction

  task automatic ring_idle(int ticks);
    for (int i = 0; i < ticks; i++) ring_queue.push_back('{valid: 1'b0, data: 16'h0000, seq: -1, pos: 0, header: 16'h0});
  endtask

  task automatic ring_wait(int seq);
    int budget;
    budget = 0;
    while (!ring_result.exists(seq) && budget < 400) begin
      @(posedge clk_ring);
      budget++;
    end
    if (!ring_result.exists(seq)) begin
      fail("ring: packet never came back");
      ring_result[seq] = 16'h0000;
    end
  endtask

  task automatic ring_packet(input bit [15:0] words [6], output bit [15:0] out [6]);
    int first;
    first = ring_push(words);
    for (int i = 0; i < 6; i++) begin
      ring_wait(first + i);
      out[i] = ring_result[first + i];
      ring_result.delete(first + i);
    end
  endtask

  // a read or write, sent again until the node accepts it
  task automatic ring_access(bit is_write, bit [15:0] addr, bit [63:0] data);
    bit [15:0] words [6];
    int first;
    int tries;
    bit accepted;
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < 3000) begin
      words[0] = ring_header(is_write ? CMD_WRITE : CMD_READ);
      words[1] = addr;
      {words[2], words[3], words[4], words[5]} = is_write ? data : 64'h0;
      first = ring_push(words);
      ring_wait(first);
      accepted = ring_result[first][0];
      for (int i = 0; i < 6; i++) ring_result.delete(first + i);
      if (accepted) begin
        ring_accepts++;
        ring_streak++;
        if (ring_streak >= 8 && ring_gap > 0) begin
          ring_gap--;
          ring_streak = 0;
        end
        ring_idle(ring_gap);
      end else begin
        ring_refusals++;
        ring_streak = 0;
        if (ring_gap < 40) ring_gap++;
        tries++;
      end
    end
    if (!accepted) fail($sformatf("ring: access to %04h never accepted", addr));
  endtask

  // collect until the last access has ended
  task automatic ring_finish(output bit [1:0] status, output bit [15:0] addr, output bit [63:0] data);
    bit [15:0] words [6];
    bit [15:0] out [6];
    int tries;
    tries = 0;
    status = STATUS_PENDING;
    while (status == STATUS_PENDING && tries < 3000) begin
      words[0] = ring_header(CMD_COLLECT);
      for (int i = 1; i < 6; i++) words[i] = 16'h0000;
      ring_packet(words, out);
      status = out[0][3:2];
      addr = out[1];
      data = {out[2], out[3], out[4], out[5]};
      tries++;
      if (status == STATUS_PENDING) ring_idle(2);
    end
    if (status == STATUS_PENDING) fail("ring: access stays pending");
  endtask

  task automatic ring_write(bit [15:0] addr, bit [63:0] data);
    ring_access(1'b1, addr, data);
    model.reg_write(addr, data);
  endtask

  task automatic ring_write_wait(bit [15:0] addr, bit [63:0] data);
    bit [1:0] status;
    bit [15:0] seen_addr;
    bit [63:0] seen_data;
    ring_write(addr, data);
    ring_finish(status, seen_addr, seen_data);
    if (status != STATUS_DONE) fail($sformatf("ring: write of %04h ended with status %0d", addr, status));
    else if (seen_addr !== addr || seen_data !== data)
      fail($sformatf("ring: collect after a write of %016h to %04h gave %016h at %04h", data, addr, seen_data, seen_addr));
  endtask

  task automatic ring_read(input bit [15:0] addr, output bit [63:0] data);
    bit [1:0] status;
    bit [15:0] seen_addr;
    ring_access(1'b0, addr, '0);
    ring_finish(status, seen_addr, data);
    if (status != STATUS_DONE) fail($sformatf("ring: read of %04h ended with status %0d", addr, status));
    if (seen_addr !== addr) fail($sformatf("ring: read of %04h collected at %04h", addr, seen_addr));
    record($sformatf("read %04h %016h", addr, data));
  endtask

  task automatic ring_read_check(bit [15:0] addr, bit [63:0] expected, string what);
    bit [63:0] data;
    ring_read(addr, data);
    if (data !== expected) fail($sformatf("ring: read of %s (%04h) expected %016h got %016h", what, addr, expected, data));
  endtask

  task automatic ring_read_model(bit [15:0] addr);
    ring_read_check(addr, model.reg_read(addr), $sformatf("register %04h", addr));
  endtask

  // resets, each a little past its minimum length, with tms high

  task automatic start_block();
    wait (timing_known);
    repeat (TAP_RESET_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    wait (core_checks && ring_checks);
  endtask

  task automatic ring_reset(int cycles);
    longint start;
    wait (ring_queue.size() == 0);
    start = ring_cycle;
    ring_checks_from = start + cycles + 5;
    ring_reset_req = 1'b1;
    wait (ring_cycle >= start + cycles);
    ring_reset_req = 1'b0;
    wait (ring_checks);
  endtask

  // the workload of the block testbench: two signal types, twenty channels,
  // the models' row 15, then back-to-back dumps on every antenna

  bit [63:0] shapes [4][128];

  task automatic setup_workload();
    bit [63:0] words [128];
    for (int t = 0; t < 4; t++) ring_write(broadcast_addr(OFFSET_GAIN + 11'(t)), 64'({16'($urandom), 16'($urandom)}));
    ring_write(broadcast_addr(OFFSET_BLEND), 64'({20'($urandom_range(3000, 200)), 8'($urandom), 8'($urandom)}));
    ring_write(broadcast_addr(OFFSET_FOLD), 64'(4'($urandom)));
    for (int t = 0; t < 2; t++) begin
      stimulus::make_shapes(words, 0);
      shapes[t] = words;
      for (int i = 0; i < 128; i++) ring_write(broadcast_addr(11'(128 * t + i)), words[i]);
    end
    for (int c = 0; c < 20; c++) begin
      ring_write(broadcast_addr(OFFSET_STATE + 11'(2 * c)), {24'h0, 40'({$urandom, $urandom})});
      ring_write(broadcast_addr(OFFSET_STATE + 11'(2 * c + 1)), {4'h0, 60'({$urandom, $urandom})});
      ring_write(broadcast_addr(OFFSET_LOOP + 11'(2 * c)), {$urandom, $urandom});
      ring_write(broadcast_addr(OFFSET_LOOP + 11'(2 * c + 1)), {16'h0, 48'({$urandom, $urandom})});
    end
    for (int m = 0; m < 4; m++) begin
      for (int w = 32 * 15; w < 512; w++) ring_write(model_addr(m, w), 64'($urandom));
    end
    ring_write(broadcast_addr(OFFSET_CHAN_EN0), '1);
    ring_write_wait(broadcast_addr(OFFSET_CHAN_EN1), '1);
  endtask

  task automatic queue_dumps();
    int order [20];
    int swap;
    int index;
    bit [95:0] words [5];
    bit [47:0] nco;
    bit [63:0] est;
    dump_t d;
    for (int p = 0; p < 4; p++) begin
      foreach (order[i]) order[i] = i;
      for (int i = 19; i > 0; i--) begin
        index = int'($urandom_range(i, 0));
        swap = order[i];
        order[i] = order[index];
        order[index] = swap;
      end
      for (int i = 0; i < dumps; i++) begin
        index = int'($urandom_range(1, 0));
        d = stimulus::random_dump(shapes[index], order[i % 20], index, 8'hF0 + int'($urandom_range(15, 0)),
                                  int'($urandom_range(511, 0)));
        stimulus::beats(d, words);
        foreach (words[b]) begin
          beats[p].push_back(words[b]);
          if (model.push_beat(p, words[b], nco, est)) begin
            nco_expect[p].push_back('{nco: nco, est: est});
            est_expect[p].push_back('{nco: nco, est: est});
          end
        end
      end
    end
  endtask

  task automatic test_func();
    longint start;
    int state_reads;
    int p;
    int channel;
    start_block();
    setup_workload();
    queue_dumps();
    if (core_cycle >= traffic_cycle) fail($sformatf("set-up ended in cycle %0d, after the traffic's start", core_cycle));
    $display("note func: set-up done in cycle %0d, %0d ring accesses, %0d refusals", core_cycle, ring_accepts, ring_refusals);
    traffic_armed = 1'b1;
    wait (traffic_on);

    // every word in, every word out
    start = core_cycle;
    while ((beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size() > 0 ||
            nco_expect[0].size() + nco_expect[1].size() + nco_expect[2].size() + nco_expect[3].size() > 0) &&
           core_cycle - start < 2000 * longint'(dumps) + 4000)
      @(posedge clk_core);
    repeat (64) @(posedge clk_core);
    traffic_done = 1'b1;
    for (p = 0; p < 4; p++) begin
      if (beats[p].size() > 0 || nco_expect[p].size() > 0)
        fail($sformatf("antenna %0d: %0d beats not taken, %0d NCO words missing", p, beats[p].size(), nco_expect[p].size()));
      while (est_expect[p].size() > 0) begin
        void'(est_expect[p].pop_front());
        est_missing[p]++;
      end
      for (int i = 0; i < est_missing[p]; i++) model.est_dropped(p);
      $display("note func: antenna %0d: %0d beats, %0d NCO words, %0d estimates, %0d dropped, first word in traffic cycle %0d",
               p, beats_taken[p], nco_seen[p], est_seen[p], est_missing[p], first_word_cycle[p] - traffic_cycle);
      if (est_seen[p] == 0) fail($sformatf("antenna %0d: no estimate", p));
    end
    $display("note func: last beat taken in traffic cycle %0d; %0d NCO and %0d estimate stalls", last_beat_cycle - traffic_cycle,
             nco_stalls, est_stalls);

    // counts, status and some channel states through the ring
    for (p = 0; p < 4; p++) ring_read_model(part_addr(p, OFFSET_COUNTS));
    ring_read_model(ADDR_NCO_COUNT);
    ring_read_check(ADDR_STATUS, 64'h0F, "STATUS");
    state_reads = 8;
    for (int i = 0; i < state_reads; i++) begin
      p = i % 4;
      channel = int'($urandom_range(19, 0));
      for (int w = 0; w < 2; w++) begin
        ring_read_model(part_addr(p, OFFSET_STATE + 11'(2 * channel + w)));
        ring_read_model(part_addr(p, OFFSET_LOOP + 11'(2 * channel + w)));
      end
    end
  endtask

  // register ring at 25 MHz

  task automatic test_ring();
    bit [15:0] words [6];
    bit [15:0] out [6];
    bit [63:0] value;
    bit [15:0] addr;
    bit [1:0] status;
    bit [15:0] seen_addr;
    bit [63:0] seen_data;
    bit [63:0] patterns [6];

    start_block();

    // top registers
    ring_read_check(ADDR_ID, 64'h0000_0001_A5C0_0001, "ID");
    ring_read_check(ADDR_STATUS, 64'h0F, "STATUS");
    ring_read_check(ADDR_SCRATCH, 64'h0, "SCRATCH after reset");
    patterns = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555, {$urandom, $urandom},
                 {$urandom, $urandom}};
    foreach (patterns[i]) begin
      ring_write(ADDR_SCRATCH, patterns[i]);
      ring_read_check(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    ring_write(ADDR_ID, '1);
    ring_read_check(ADDR_ID, 64'h0000_0001_A5C0_0001, "ID after a write");
    ring_write(ADDR_STATUS, '1);
    ring_read_check(ADDR_STATUS, 64'h0F, "STATUS after a write");
    ring_write(ADDR_NCO_COUNT, '1);
    ring_read_check(ADDR_NCO_COUNT, 64'h0, "NCO_COUNT after a write");
    foreach (out[i]) begin
      addr = (i % 3 == 0) ? 16'hC004 + 16'(i) : ((i % 3 == 1) ? 16'h8800 + 16'($urandom_range(4000, 0)) : 16'h0409 + 16'(i));
      ring_write(addr, '1);
      ring_read_check(addr, 64'h0, "an unused address");
    end
    ring_read_check(broadcast_addr(OFFSET_GAIN), 64'h0, "a broadcast address");

    // registers of each partition, with the bits that each keeps
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 9; r++) ring_write(part_addr(p, OFFSET_GAIN + 11'(r)), {$urandom, $urandom});
      ring_write(part_addr(p, 11'h41F), '1);
      for (int r = 0; r < 9; r++) ring_read_model(part_addr(p, OFFSET_GAIN + 11'(r)));
      ring_read_check(part_addr(p, 11'h41F), 64'h0, "an unused partition offset");
    end

    // a word of each memory of each partition, and of each model
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        addr = part_addr(p, 11'(256 * i + int'($urandom_range(255, 0))));
        ring_write(addr, {$urandom, $urandom});
        ring_read_model(addr);
      end
    end
    for (int m = 0; m < 4; m++) begin
      addr = model_addr(m, int'($urandom_range(511, 0)));
      ring_write(addr, {$urandom, $urandom});
      ring_read_model(addr);
    end

    // a broadcast write, read back in every partition
    value = {$urandom, $urandom};
    ring_write(broadcast_addr(11'h010), value);
    ring_write(broadcast_addr(OFFSET_BLEND), value);
    for (int p = 0; p < 4; p++) begin
      ring_read_model(part_addr(p, 11'h010));
      ring_read_model(part_addr(p, OFFSET_BLEND));
    end

    // packets for another node, unknown commands and accepted packets pass
    for (int i = 0; i < 6; i++) begin
      foreach (words[k]) words[k] = 16'($urandom);
      case (i % 3)
        0: words[0][15:12] = 4'($urandom_range(9, 0));
        1: begin
          words[0][15:12] = NODE;
          words[0][11:8] = 4'($urandom_range(15, 4));
        end
        default: begin
          words[0][15:12] = NODE;
          words[0][11:8] = 4'($urandom_range(3, 1));
          words[0][0] = 1'b1;
        end
      endcase
      ring_packet(words, out);
      foreach (out[k]) if (out[k] !== words[k]) fail($sformatf("ring: passing packet word %0d changed %04h to %04h", k, words[k], out[k]));
    end

    // a collect after a write, and none after a ring reset
    value = {$urandom, $urandom};
    ring_write_wait(ADDR_SCRATCH, value);
    ring_reset(RING_RESET_CYCLES);
    words[0] = ring_header(CMD_COLLECT);
    for (int i = 1; i < 6; i++) words[i] = 16'h0000;
    ring_packet(words, out);
    if (out[0][3:2] != STATUS_NONE) fail($sformatf("ring: collect after a ring reset gave status %0d", out[0][3:2]));
    ring_read_check(ADDR_SCRATCH, value, "SCRATCH after a ring reset");
  endtask

  // every run ends well inside its limit
  longint limit_us = 2000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dumps=%d", dumps));
    void'($value$plusargs("traffic_cycle=%d", traffic_cycle));
    if ($value$plusargs("record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0) fail($sformatf("cannot write %s", record_name));
    end
    void'($urandom(seed));
    model = new();
    case (test_name)
      "func": test_func();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(posedge clk_ring);
    if (record_file != 0) $fclose(record_file);
    $display("note %s: %0d NCO words, %0d estimates, %0d ring accesses, %0d refusals, %0d ring words checked", test_name,
             nco_words, est_words, ring_accepts, ring_refusals, ring_words_checked);
    if (window_faults > 0) $display("FAIL %s: %0d outputs read inside their window", test_name, window_faults);
    if (unknown_faults > 0) $display("FAIL %s: %0d unknown outputs", test_name, unknown_faults);
    if (errors == 0 && test_name == "func")
      $display("PASS func: %s corner, %0d dumps an antenna, %0d NCO words, %0d estimates", corner, dumps, nco_words, est_words);
    if (errors == 0 && test_name == "ring")
      $display("PASS ring: %s corner, %0d accesses, %0d ring words checked", corner, ring_accepts, ring_words_checked);
    $finish;
  end

endmodule
