module mpc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_req,
  output logic        start_run,
  output logic [1:0]  start_bg,
  output logic [3:0]  start_sel,
  input  logic        start_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [15:0] pass_flags,
  input  logic [63:0] signature
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_SIG = 4'hA;
  localparam logic [31:0] IDCODE = 32'h1A5C_0001;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [63:0] dr_q;
  logic [63:0] dr_capture;
  logic [63:0] dr_shifted;
  logic        tdo_q;
  logic        ctrl_start_q;
  logic [1:0]  ctrl_bg_q;
  logic [3:0]  ctrl_sel_q;
  logic        sent_q;
  logic        start_pending_q;
  logic        req_q;
  logic        run_q;
  logic [1:0]  bg_q;
  logic [3:0]  sel_q;
  logic        ack_tck;
  logic        busy_tck;
  logic        done_tck;
  logic        settled;
  logic        update_ctrl;
  logic        raise;
  logic        length_1;
  logic        length_16;
  logic        length_32;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR: ir_shift_q <= 4'b0001;
        SHIFT_IR: ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR: ir_q <= ir_shift_q;
        default: ;
      endcase
    end
  end

  // data registers
  // results of a run are captured only while the synchronized status shows it
  // finished and no transfer is under way, so they are stable in the core
  assign settled = done_tck && !busy_tck && !req_q && !ack_tck;
  assign length_1 = !(ir_q inside {IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_MBIST_SIG});
  assign length_16 = ir_q == IR_MBIST_CTRL;
  assign length_32 = ir_q == IR_IDCODE || ir_q == IR_MBIST_STATUS;

  always_comb begin
    case (ir_q)
      IR_IDCODE: dr_capture = {32'd0, IDCODE};
      IR_MBIST_CTRL: dr_capture = {48'd0, 4'd0, ctrl_sel_q, 5'd0, ctrl_bg_q, ctrl_start_q};
      IR_MBIST_STATUS: dr_capture = {45'd0, settled ? pass_flags : 16'd0, settled && bist_pass, done_tck, busy_tck};
      IR_MBIST_SIG: dr_capture = settled ? signature : 64'd0;
      default: dr_capture = '0;
    endcase
  end

  // one shift register for every instruction, its length set by where tdi enters
  always_comb begin
    dr_shifted = {tdi, dr_q[63:1]};
    if (length_32) begin
      dr_shifted[31] = tdi;
    end
    if (length_16) begin
      dr_shifted[15] = tdi;
    end
    if (length_1) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= dr_q[0];
    end
  end

  assign tdo = tdo_q;

  // MBIST_CTRL
  assign update_ctrl = state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_start_q <= 1'b0;
      ctrl_bg_q <= '0;
      ctrl_sel_q <= '0;
    end else if (update_ctrl) begin
      ctrl_start_q <= dr_q[0];
      ctrl_bg_q <= dr_q[2:1];
      ctrl_sel_q <= dr_q[11:8];
    end
  end

  // transfer to the core clock
  // every update is carried across, and again after trst_n, so that the
  // signature select in the core follows MBIST_CTRL
  mpc_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (start_ack),
    .q    (ack_tck)
  );

  assign raise = !req_q && !ack_tck && !sent_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sent_q <= 1'b0;
      start_pending_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      if (update_ctrl) begin
        sent_q <= 1'b0;
      end else if (raise) begin
        sent_q <= 1'b1;
      end
      start_pending_q <= (start_pending_q && !raise) || (update_ctrl && dr_q[0]);
      if (raise) begin
        req_q <= 1'b1;
      end else if (ack_tck) begin
        req_q <= 1'b0;
      end
    end
  end

  // the start word has no reset, so that trst_n during a transfer cannot
  // change it while the core may still take the request
  always_ff @(posedge tck) begin
    if (raise) begin
      run_q <= start_pending_q;
      bg_q <= ctrl_bg_q;
      sel_q <= ctrl_sel_q;
    end
  end

  assign start_req = req_q;
  assign start_run = run_q;
  assign start_bg = bg_q;
  assign start_sel = sel_q;

  // run status from the core clock
  mpc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_busy_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_busy),
    .q    (busy_tck)
  );

  mpc_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_done),
    .q    (done_tck)
  );

endmodule
