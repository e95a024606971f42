module tap_doc;

  timeunit 1ns;
  timeprecision 1ps;

  import mpc_model_pkg::*;
  import mpc_tb_pkg::*;

  // even data bits 1, odd bits 0, so neighbouring bits always differ
  localparam bit [15:0] BACKGROUND = 16'h0002;
  localparam int RUN_WAIT = 1000;
  localparam int MACROS = 16;
  localparam realtime CORE_PERIOD = 8.695ns;
  localparam realtime TCK_PERIOD = 50ns;

  typedef struct {
    int   step;
    bit   trst_n;
    bit   tms;
    bit   tdi;
    logic tdo;
  } vector_t;

  typedef struct {
    string     action;
    int        first;
    int        cycles;
    string     tdi;
    string     tdo;
    string     shows;
    int        length;
    bit [63:0] expected;
    logic [63:0] captured;
    int        seen;
  } step_t;

  vector_t vectors [$];
  step_t   steps [$];
  int      ctrl_updates [$];
  int      start_update;
  int      start_step;
  int      status_capture;
  int      status_step;
  int      sig_captures [$];

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always begin
    #4.347 clk_core = 1'b1;
    #4.348 clk_core = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      clk_ring = 1'b1;
      #20.0 clk_ring = 1'b0;
      #20.0;
    end
  end

  initial begin
    #7.3;
    forever begin
      tck = 1'b1;
      #25.0 tck = 1'b0;
      #25.0;
    end
  end

  muang_mpc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .dump0_valid   (1'b0),
    .dump0_data    ('0),
    .dump0_ready   (),
    .dump1_valid   (1'b0),
    .dump1_data    ('0),
    .dump1_ready   (),
    .dump2_valid   (1'b0),
    .dump2_data    ('0),
    .dump2_ready   (),
    .dump3_valid   (1'b0),
    .dump3_data    ('0),
    .dump3_ready   (),
    .nco_valid     (),
    .nco_data      (),
    .nco_ready     (1'b1),
    .est_valid     (),
    .est_data      (),
    .est_ready     (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // the procedure as TCK cycles

  function automatic void add(bit reset_n, bit mode, bit data, logic expected);
    vectors.push_back('{step: steps.size(), trst_n: reset_n, tms: mode, tdi: data, tdo: expected});
  endfunction

  function automatic void begin_step(string action, string tdi_text, string tdo_text, string shows);
    steps.push_back('{action: action, first: vectors.size(), cycles: 0, tdi: tdi_text, tdo: tdo_text, shows: shows,
                      length: 0, expected: '0, captured: '0, seen: 0});
  endfunction

  function automatic void end_step();
    steps[$].cycles = vectors.size() - steps[$].first;
  endfunction

  function automatic string hex(int bits, bit [63:0] value);
    string text;
    text = "";
    for (int digit = (bits + 3) / 4 - 1; digit >= 0; digit--) text = {text, $sformatf("%h", value[4 * digit +: 4])};
    return {"0x", text.toupper()};
  endfunction

  function automatic string grouped(int number);
    string text;
    text = $sformatf("%0d", number % 1000);
    if (number < 1000) return text;
    return {grouped(number / 1000), ",", $sformatf("%03d", number % 1000)};
  endfunction

  // from Run-Test/Idle through Shift-IR or Shift-DR and back, TDI least
  // significant bit first
  function automatic void scan(bit ir, int length, bit [63:0] value, bit [63:0] expected);
    add(1'b1, 1'b1, 1'b0, 1'bx);
    if (ir) add(1'b1, 1'b1, 1'b0, 1'bx);
    add(1'b1, 1'b0, 1'b0, 1'bx);
    add(1'b1, 1'b0, 1'b0, 1'bx);
    for (int i = 0; i < length; i++) add(1'b1, i == length - 1, value[i], expected[i]);
    steps[$].length = length;
    steps[$].expected = expected;
    add(1'b1, 1'b1, 1'b0, 1'bx);
    add(1'b1, 1'b0, 1'b0, 1'bx);
  endfunction

  function automatic void ir_scan(bit [3:0] code, string name);
    begin_step("instruction scan", hex(4, code), hex(4, 4'b0001), name);
    scan(1'b1, 4, 64'(code), 64'(4'b0001));
    end_step();
  endfunction

  function automatic void dr_scan(int length, bit [63:0] value, bit [63:0] expected, string shows);
    begin_step($sformatf("data scan, %0d bits", length), hex(length, value), hex(length, expected), shows);
    scan(1'b0, length, value, expected);
    end_step();
  endfunction

  function automatic string macro_name(int macro);
    int part;
    part = macro / 3;
    if (macro >= 12) return $sformatf("u_model_lookup/u_model%0d/u_macro", macro - 12);
    case (macro % 3)
      0: return $sformatf("u_part%0d/u_front/u_shape_reader/u_shape_mem/u_macro", part);
      1: return $sformatf("u_part%0d/u_back/u_mp_state_mem/u_macro", part);
      default: return $sformatf("u_part%0d/u_back/u_loop_mem/u_macro", part);
    endcase
  endfunction

  function automatic bit [63:0] expected_signature(int macro, bit [15:0] control);
    return mpc_model::bist_signature(stimulus::macro_width(macro), stimulus::macro_depth(macro), control[1], control[2]);
  endfunction

  function automatic void build();
    bit [15:0] previous;
    bit [31:0] status;

    begin_step("trst_n low, TMS 1", "", "", "TAP reset, with rst_core_n and rst_ring_n low from the same time for their minimum lengths");
    repeat (2) add(1'b0, 1'b1, 1'b0, 1'bx);
    end_step();
    begin_step("trst_n high, TMS 1", "", "", "Test-Logic-Reset, instruction IDCODE");
    repeat (2) add(1'b1, 1'b1, 1'b0, 1'bx);
    end_step();
    begin_step("TMS 0", "", "", "Run-Test/Idle");
    add(1'b1, 1'b0, 1'b0, 1'bx);
    end_step();
    dr_scan(32, '0, 64'(IDCODE_VALUE), "IDCODE");

    ir_scan(IR_MBIST_CTRL, "MBIST_CTRL");
    dr_scan(16, 64'(BACKGROUND | 16'h0001), '0, "start the run (MBIST_CTRL reads 0 after trst_n)");
    start_update = vectors.size() - 1;
    start_step = steps.size();
    ctrl_updates.push_back(start_update);
    ir_scan(IR_MBIST_STATUS, "MBIST_STATUS");
    begin_step($sformatf("TMS 0 for %s cycles", grouped(RUN_WAIT)), "", "", "Run-Test/Idle while the run completes");
    repeat (RUN_WAIT) add(1'b1, 1'b0, 1'b0, 1'bx);
    end_step();
    status = {13'd0, 16'hFFFF, 1'b1, 1'b1, 1'b0};
    status_capture = vectors.size() + 2;
    dr_scan(32, '0, 64'(status), "not busy, done, all pass, pass flags of macros 0 to 15");
    status_step = steps.size();

    previous = BACKGROUND | 16'h0001;
    for (int macro = 0; macro < MACROS; macro++) begin
      ir_scan(IR_MBIST_CTRL, "MBIST_CTRL");
      dr_scan(16, 64'(BACKGROUND | 16'(macro << 8)), 64'(previous), $sformatf("select macro %0d", macro));
      ctrl_updates.push_back(vectors.size() - 1);
      previous = BACKGROUND | 16'(macro << 8);
      ir_scan(IR_MBIST_SIG, "MBIST_SIG");
      sig_captures.push_back(vectors.size() + 2);
      dr_scan(64, '0, expected_signature(macro, BACKGROUND), $sformatf("signature of macro %0d", macro));
    end
  endfunction

  // the run on the RTL

  bit      settled_trace [$];
  realtime start_time;
  realtime done_time;
  int      errors = 0;

  always @(posedge dut.u_ctrl.u_bist_seq.done) if (done_time == 0) done_time = $realtime;

  task automatic apply();
    foreach (vectors[k]) begin
      @(negedge tck);
      trst_n = vectors[k].trst_n;
      tms = vectors[k].tms;
      tdi = vectors[k].tdi;
      @(posedge tck);
      settled_trace.push_back(dut.u_ctrl.u_tap.settled);
      if (k == start_update) start_time = $realtime;
      if (vectors[k].tdo !== 1'bx) begin
        steps[vectors[k].step - 1].captured[steps[vectors[k].step - 1].seen] = tdo;
        steps[vectors[k].step - 1].seen++;
      end
    end
  endtask

  function automatic void compare();
    bit [63:0] mask;
    foreach (steps[i]) begin
      if (steps[i].length == 0) continue;
      mask = (steps[i].length == 64) ? '1 : ((64'd1 << steps[i].length) - 1);
      if ((steps[i].captured & mask) !== (steps[i].expected & mask)) begin
        errors++;
        $display("FAIL step %0d (%s, %s): TDO %s, expected %s", i + 1, steps[i].action, steps[i].shows,
                 $isunknown(steps[i].captured & mask) ? $sformatf("%h", steps[i].captured & mask) : hex(steps[i].length, steps[i].captured),
                 hex(steps[i].length, steps[i].expected));
      end
    end
  endfunction

  // cycles from an update of MBIST_CTRL until the TAP captures results again;
  // the transfer that the update starts clears the flag first
  function automatic int settle_cycles(int update);
    bit cleared;
    cleared = 1'b0;
    for (int k = update + 1; k < settled_trace.size(); k++) begin
      if (!settled_trace[k]) cleared = 1'b1;
      else if (cleared) return k - update;
    end
    return -1;
  endfunction

  // the documents

  function automatic string pad(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic write_steps(string path, int run_tck, int run_core, int worst_settle, int sig_gap);
    int file;
    int background;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fdisplay(file, "..");
    $fdisplay(file, "   generated by flow/tap_doc.sv (make tap-doc) from the reference model's signatures,");
    $fdisplay(file, "   after the steps below were applied to the RTL and every TDO bit matched; do not edit");
    $fdisplay(file, "");
    $fdisplay(file, "Steps");
    $fdisplay(file, "~~~~~");
    $fdisplay(file, "");
    $fdisplay(file, "Background 0x%04h: even data bits 1, odd bits 0. Cycles are counted from the", BACKGROUND);
    $fdisplay(file, "first rising edge of ``tck`` with ``trst_n`` low. TDI and TDO values are");
    $fdisplay(file, "hexadecimal, and their least significant bit is shifted first.");
    $fdisplay(file, "");
    $fdisplay(file, ".. list-table::");
    $fdisplay(file, "   :header-rows: 1");
    $fdisplay(file, "");
    $fdisplay(file, "   * - step");
    $fdisplay(file, "     - cycles");
    $fdisplay(file, "     - action");
    $fdisplay(file, "     - TDI");
    $fdisplay(file, "     - expected TDO");
    $fdisplay(file, "     - purpose");
    foreach (steps[i]) begin
      $fdisplay(file, "   * - %0d", i + 1);
      if (steps[i].cycles == 1) $fdisplay(file, "     - %s", grouped(steps[i].first));
      else $fdisplay(file, "     - %s to %s", grouped(steps[i].first), grouped(steps[i].first + steps[i].cycles - 1));
      $fdisplay(file, "     - %s", steps[i].action);
      $fdisplay(file, "     -%s", steps[i].tdi == "" ? "" : {" ``", steps[i].tdi, "``"});
      $fdisplay(file, "     -%s", steps[i].tdo == "" ? "" : {" ``", steps[i].tdo, "``"});
      $fdisplay(file, "     - %s", steps[i].shows);
    end
    $fdisplay(file, "");
    $fdisplay(file, "The procedure takes %s cycles, %0.1f us at 20 MHz. In the generator's run the", grouped(vectors.size()),
              vectors.size() * TCK_PERIOD / 1us);
    $fdisplay(file, "BIST ended %s ``clk_core`` cycles after the Update-DR of step %0d, and", grouped(run_core), start_step);
    $fdisplay(file, "MBIST_STATUS showed the result %0d ``tck`` cycles after that update, against", run_tck);
    $fdisplay(file, "the %s cycles to the capture of step %0d. After each later update of", grouped(status_capture - start_update),
              status_step);
    $fdisplay(file, "MBIST_CTRL the results were readable again within %0d cycles, against the %0d", worst_settle, sig_gap);
    $fdisplay(file, "cycles to the capture of the next MBIST_SIG scan.");
    $fdisplay(file, "");
    $fdisplay(file, "Signatures");
    $fdisplay(file, "~~~~~~~~~~");
    $fdisplay(file, "");
    $fdisplay(file, "Expected signatures for each background that MBIST_CTRL bits 2 and 1 select, from");
    $fdisplay(file, "``mpc_model::bist_signature`` of the reference model. A 32-bit signature reads");
    $fdisplay(file, "zero-extended. A macro's pass flag is bit 3 + m of MBIST_STATUS.");
    $fdisplay(file, "");
    $fdisplay(file, ".. list-table::");
    $fdisplay(file, "   :header-rows: 1");
    $fdisplay(file, "");
    $fdisplay(file, "   * - macro m");
    $fdisplay(file, "     - instance");
    $fdisplay(file, "     - words x bits");
    for (background = 0; background < 4; background++) begin
      $fdisplay(file, "     - ``%s``: even %0d, odd %0d", hex(16, 64'(background << 1)), background % 2, background / 2);
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $fdisplay(file, "   * - %0d", macro);
      $fdisplay(file, "     - ``%s``", macro_name(macro));
      $fdisplay(file, "     - %0d x %0d", stimulus::macro_depth(macro), stimulus::macro_width(macro));
      for (background = 0; background < 4; background++) begin
        $fdisplay(file, "     - ``%s``", hex(64, expected_signature(macro, 16'(background << 1))));
      end
    end
    $fdisplay(file, "");
    $fclose(file);
  endtask

  task automatic write_vectors(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fdisplay(file, "# memory BIST through the TAP, one line a tck cycle, background 0x%04h", BACKGROUND);
    $fdisplay(file, "# generated by flow/tap_doc.sv (make tap-doc) and checked on the RTL; do not edit");
    $fdisplay(file, "# trst_n, tms and tdi are applied before the rising edge of tck, and tdo is");
    $fdisplay(file, "# sampled at that edge; X is not compared");
    $fdisplay(file, "# rst_core_n and rst_ring_n are low from cycle 0 for 32 clk_core and 8 clk_ring cycles");
    $fdisplay(file, "# cycle step trst_n tms tdi tdo");
    foreach (vectors[k]) begin
      $fdisplay(file, "%0d %0d %b %b %b %s", k, vectors[k].step, vectors[k].trst_n, vectors[k].tms, vectors[k].tdi,
                vectors[k].tdo === 1'bx ? "X" : (vectors[k].tdo ? "1" : "0"));
    end
    $fclose(file);
  endtask

  initial begin
    string steps_path;
    string vectors_path;
    int run_tck;
    int run_core;
    int worst_settle;
    int sig_gap;
    int settle;

    if (!$value$plusargs("steps=%s", steps_path) || !$value$plusargs("vectors=%s", vectors_path)) begin
      $fatal(1, "usage: +steps=FILE +vectors=FILE");
    end
    build();

    // the core and ring resets for their minimum lengths, beside the TAP's
    fork
      begin
        repeat (32) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        #1 rst_ring_n = 1'b1;
      end
    join_none
    apply();
    compare();

    run_tck = settle_cycles(start_update);
    run_core = (done_time > start_time) ? int'((done_time - start_time) / CORE_PERIOD) : -1;
    worst_settle = 0;
    foreach (ctrl_updates[i]) begin
      if (i == 0) continue;
      settle = settle_cycles(ctrl_updates[i]);
      if (settle < 0) begin
        errors++;
        $display("FAIL results never readable after the update at cycle %0d", ctrl_updates[i]);
      end
      if (settle > worst_settle) worst_settle = settle;
    end
    sig_gap = sig_captures[0] - ctrl_updates[1];
    if (run_tck < 0 || run_core < 0) begin
      errors++;
      $display("FAIL the run never ended");
    end

    if (errors > 0) begin
      $display("FAIL tap-doc: %0d steps differ from the reference model, nothing written", errors);
      $fatal(1, "tap-doc failed");
    end
    write_steps(steps_path, run_tck, run_core, worst_settle, sig_gap);
    write_vectors(vectors_path);
    $display("PASS tap-doc: %0d steps, %0d tck cycles; run %0d clk_core cycles; wrote %s and %s", steps.size(), vectors.size(),
             run_core, steps_path, vectors_path);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tap-doc: no end within 5 ms");
  end

endmodule
