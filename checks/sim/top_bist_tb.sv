module top_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpc_model_pkg::*;
  import mpc_tb_pkg::*;
  import port_timing::*;

  // even data bits 1, odd bits 0, so neighbouring bits always differ
  localparam bit [15:0] CONTROL = 16'h0002;
  localparam int POLL_LIMIT = 200;
  localparam int MACROS = 16;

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

  task automatic tap_ir(input bit [3:0] code);
    logic [3:0] captured;
    u_tap.ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // A planted fault for the bad case: +fault=stuck0, stuck1 or alias in
  // macro 1, 9 or 14 (+fault_macro, default 1). The kit's memory model is
  // forced, its cell for a stuck bit and its address mux for an alias.
  localparam int STATE_WORD = 37;
  localparam int STATE_BIT = 12;
  localparam int STATE_ALIAS = 101;
  localparam int SHAPE_WORD = 300;
  localparam int SHAPE_BIT = 45;
  localparam int SHAPE_ALIAS = 44;
  localparam int MODEL_WORD = 129;
  localparam int MODEL_BIT = 30;
  localparam int MODEL_ALIAS = 385;

  memory_fault_t fault = '{kind: FAULT_NONE, word: 0, bit_index: 0, alias_address: 0};
  int fault_macro = 1;
  logic stuck_value;

  initial begin
    string kind;
    if ($value$plusargs("fault=%s", kind)) begin
      void'($value$plusargs("fault_macro=%d", fault_macro));
      case (kind)
        "stuck0": fault.kind = FAULT_STUCK_0;
        "stuck1": fault.kind = FAULT_STUCK_1;
        "alias": fault.kind = FAULT_ALIAS;
        default: fail($sformatf("unknown fault %s", kind));
      endcase
      case (fault_macro)
        1: fault = '{kind: fault.kind, word: STATE_WORD, bit_index: STATE_BIT, alias_address: STATE_ALIAS};
        9: fault = '{kind: fault.kind, word: SHAPE_WORD, bit_index: SHAPE_BIT, alias_address: SHAPE_ALIAS};
        14: fault = '{kind: fault.kind, word: MODEL_WORD, bit_index: MODEL_BIT, alias_address: MODEL_ALIAS};
        default: fail($sformatf("no fault site in macro %0d", fault_macro));
      endcase
      stuck_value = fault.kind == FAULT_STUCK_1;

      if (fault.kind == FAULT_STUCK_0 || fault.kind == FAULT_STUCK_1) begin
        case (fault_macro)
          1: force dut.u_part0.\u_back/u_mp_state_mem/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[STATE_WORD][STATE_BIT] = stuck_value;
          9: force dut.u_part3.\u_front/u_shape_reader/u_shape_mem/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[SHAPE_WORD][SHAPE_BIT] = stuck_value;
          14: force dut.\u_model_lookup/u_model2/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[MODEL_WORD][MODEL_BIT] = stuck_value;
          default: ;
        endcase
      end else if (fault.kind == FAULT_ALIAS) begin
        case (fault_macro)
          1: force dut.u_part0.\u_back/u_mp_state_mem/u_macro .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX =
               aliased(dut.u_part0.\u_back/u_mp_state_mem/u_macro .A_BIST_EN,
                       dut.u_part0.\u_back/u_mp_state_mem/u_macro .A_BIST_ADDR,
                       dut.u_part0.\u_back/u_mp_state_mem/u_macro .A_ADDR, STATE_ALIAS, STATE_WORD);
          9: force dut.u_part3.\u_front/u_shape_reader/u_shape_mem/u_macro .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX =
               aliased(dut.u_part3.\u_front/u_shape_reader/u_shape_mem/u_macro .A_BIST_EN,
                       dut.u_part3.\u_front/u_shape_reader/u_shape_mem/u_macro .A_BIST_ADDR,
                       dut.u_part3.\u_front/u_shape_reader/u_shape_mem/u_macro .A_ADDR, SHAPE_ALIAS, SHAPE_WORD);
          14: force dut.\u_model_lookup/u_model2/u_macro .i_SRAM_1P_behavioral_bm_bist.ADDR_MUX =
                aliased(dut.\u_model_lookup/u_model2/u_macro .A_BIST_EN,
                        dut.\u_model_lookup/u_model2/u_macro .A_BIST_ADDR,
                        dut.\u_model_lookup/u_model2/u_macro .A_ADDR, MODEL_ALIAS, MODEL_WORD);
          default: ;
        endcase
      end
      $display("note planted in macro %0d: %s", fault_macro, fault_name(fault));
    end
  end

  function automatic logic [8:0] aliased(logic bist_en, logic [8:0] bist_address, logic [8:0] address, int from,
                                         int word);
    logic [8:0] selected;
    selected = bist_en ? bist_address : address;
    return (selected == 9'(from)) ? 9'(word) : selected;
  endfunction

  // one run through the TAP
  initial begin
    logic [63:0] data;
    logic [63:0] expected;
    bit [63:0] planted;
    bit planted_pass;
    bit busy_seen;
    int polls;
    int width;
    int depth;
    string name;
    realtime started;

    // All three resets for their minimum lengths, tms high while trst_n
    // rises. The core and ring resets are released on a falling edge of
    // their clocks, half a cycle from the edges that the synchronizers take.
    fork
      begin
        repeat (32) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        @(negedge clk_ring) rst_ring_n = 1'b1;
      end
      u_tap.reset(2);
    join
    $display("note %s corner: clock arrival clk_core %0.3f, clk_ring %0.3f, tck %0.3f ns", u_tap.timing.name,
             u_tap.timing.core / 1ns, u_tap.timing.ring / 1ns, u_tap.timing.tap / 1ns);

    // Test-Logic-Reset to Run-Test/Idle, and the identification code
    u_tap.moves(8'b0, 1);
    u_tap.dr(32, '0, data);
    if (data[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", data[31:0], IDCODE_VALUE));
    else $display("PASS IDCODE: %h", data[31:0]);

    // start, then poll MBIST_STATUS until the run was seen busy and then done
    tap_ir(IR_MBIST_CTRL);
    u_tap.dr(16, 64'(CONTROL | 16'h0001), data);
    started = $realtime;
    tap_ir(IR_MBIST_STATUS);
    busy_seen = 1'b0;
    polls = 0;
    do begin
      u_tap.idle(20);
      u_tap.dr(32, '0, data);
      polls++;
      if ($isunknown(data[18:0])) begin
        fail($sformatf("MBIST_STATUS unknown: %b", data[18:0]));
        break;
      end
      busy_seen |= data[0];
    end while (!(busy_seen && data[1] && !data[0]) && polls < POLL_LIMIT);

    if (!(busy_seen && data[1] && !data[0])) begin
      fail($sformatf("MBIST_STATUS %h: run not done %0.1f us after its start, %0d polls", data[31:0],
                     ($realtime - started) / 1us, polls));
    end else if (data[2] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %h: all-pass bit %b, run done within %0.1f us", data[31:0], data[2], ($realtime - started) / 1us));
    end else begin
      $display("PASS MBIST_STATUS %h: done and all pass within %0.1f us of the start, %0d polls", data[31:0],
               ($realtime - started) / 1us, polls);
    end

    // pass flag and signature of every macro, macro 3p + k in partition p
    // and 12 + m for model m
    for (int macro = 0; macro < MACROS; macro++) begin
      width = stimulus::macro_width(macro);
      depth = stimulus::macro_depth(macro);
      name = (macro >= 12) ? $sformatf("model %0d", macro - 12) : $sformatf("u_part%0d memory %0d", macro / 3, macro % 3);
      expected = mpc_model::bist_signature(width, depth, CONTROL[1], CONTROL[2]);
      tap_ir(IR_MBIST_CTRL);
      u_tap.dr(16, 64'(CONTROL & 16'h0006) | 64'(macro << 8), data);
      tap_ir(IR_MBIST_SIG);
      u_tap.dr(64, '0, data);
      if (data !== expected) begin
        fail($sformatf("macro %0d (%s, %0dx%0d): signature %h, expected %h", macro, name, depth, width, data, expected));
      end else begin
        $display("PASS macro %0d (%s, %0dx%0d): signature %h", macro, name, depth, width, data);
      end

      // the planted fault's own signature and pass flag
      if (fault.kind != FAULT_NONE && macro == fault_macro) begin
        mpc_model::bist_fault_run(width, depth, CONTROL[1], CONTROL[2], fault, planted, planted_pass);
        if (planted == expected) fail($sformatf("macro %0d: the planted fault leaves the signature at %h", macro, expected));
        if (data === planted) $display("note macro %0d: signature %h is the reference model's for the planted fault", macro, data);
        else fail($sformatf("macro %0d: signature %h, the reference model gives %h for the planted fault", macro, data, planted));
      end
    end
    tap_ir(IR_MBIST_STATUS);
    u_tap.dr(32, '0, data);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (data[3 + macro] !== 1'b1) fail($sformatf("macro %0d: pass flag %b", macro, data[3 + macro]));
    end
    if (fault.kind != FAULT_NONE && data[3 + fault_macro] === planted_pass)
      $display("note macro %0d: pass flag %b, as the reference model gives for the planted fault", fault_macro, planted_pass);
    else if (fault.kind != FAULT_NONE)
      fail($sformatf("macro %0d: pass flag %b, the reference model gives %b for the planted fault", fault_macro,
                     data[3 + fault_macro], planted_pass));
    if (data[18:3] === 16'hFFFF) $display("PASS pass flags %h: all %0d macros", data[18:3], MACROS);

    failures += u_tap.report();
    if (failures == 0) $display("PASS bist: %0d macros, background %04h, signatures from mpc_model::bist_signature", MACROS, CONTROL);
    else $display("FAIL bist: %0d failures", failures);
    $finish;
  end

  // no run may hang the check
  initial begin
    #2ms;
    fail("bist: no end within 2 ms");
    $finish;
  end

endmodule
