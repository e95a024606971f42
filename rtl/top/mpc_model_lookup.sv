module mpc_model_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  output logic [3:0]   mdl_slot,
  input  logic [3:0]   mdl_req_valid,
  input  logic [67:0]  mdl_req_data,
  output logic [3:0]   mdl_rsp_valid,
  output logic [159:0] mdl_rsp_data,
  input  logic [3:0]   mdl_acc_valid,
  input  logic         mdl_acc_write,
  input  logic [8:0]   mdl_acc_addr,
  input  logic [31:0]  mdl_acc_wdata,
  output logic [3:0]   mdl_acc_done,
  output logic [127:0] mdl_acc_rdata,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_inv,
  input  logic [1:0]   bist_bg,
  input  logic         bist_clear,
  output logic [3:0]   bist_pass_model,
  output logic [127:0] bist_sig_model,
  output logic         lookup_idle
);

  logic [1:0]   frame_q;
  logic [1:0]   frame_next;
  logic [3:0]   slot_q;

  logic [3:0]   request_valid;
  logic [31:0]  request_frac;
  logic [3:0]   model_busy;
  logic [3:0]   men;
  logic [3:0]   wen;
  logic [3:0]   ren;
  logic [35:0]  addr;
  logic [127:0] din;
  logic [127:0] dout;
  logic [127:0] dout_q;

  logic         entry_valid;
  logic [1:0]   entry_part;
  logic [7:0]   entry_frac;
  logic         result_valid;
  logic [1:0]   result_part;
  logic [39:0]  result_data;
  logic [3:0]   rsp_valid_q;
  logic [159:0] rsp_data_q;

  logic         bist_en_q;
  logic         bist_men_q;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [8:0]   bist_addr_q;
  logic         bist_inv_q;
  logic [1:0]   bist_bg_q;
  logic         bist_clear_q;

  // slot frame
  assign frame_next = frame_q + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      slot_q <= '0;
    end else begin
      frame_q <= frame_next;
      slot_q <= 4'b0001 << frame_next;
    end
  end

  assign mdl_slot = slot_q;

  // model ports
  for (genvar m = 0; m < 4; m++) begin : g_model
    logic        req_valid;
    logic [16:0] req_data;
    logic        request_valid_q;
    logic [16:0] request_q;
    logic        read10_q;
    logic        read11_q;
    logic [3:0]  row;
    logic [3:0]  row_next;
    logic [4:0]  column;
    logic [4:0]  column_next;
    logic        lookup_read;
    logic        access_pending_q;
    logic        access_write_q;
    logic [8:0]  access_addr_q;
    logic [31:0] access_wdata_q;
    logic        access_issue;
    logic        access_op_q;
    logic        access_read_q;
    logic        access_done_q;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_next;
    logic [8:0]  addr_q;

    assign req_valid = mdl_req_valid[m];
    assign req_data = mdl_req_data[17*m +: 17];

    // request register and read sequence
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid_q <= 1'b0;
        read10_q <= 1'b0;
        read11_q <= 1'b0;
        request_q <= '0;
      end else begin
        request_valid_q <= req_valid;
        read10_q <= request_valid_q;
        read11_q <= read10_q;
        if (req_valid) begin
          request_q <= req_data;
        end
      end
    end

    // row r1 clamps at 15, column c1 wraps within the row
    assign row = request_q[16:13];
    assign column = request_q[8:4];
    assign row_next = (row == 4'd15) ? row : row + 4'd1;
    assign column_next = column + 5'd1;

    assign lookup_read = req_valid || request_valid_q || read10_q || read11_q;

    // the first address comes straight from the port, beside the request
    // register, which leaves two cycles for the last word in the interpolator
    always_comb begin
      if (req_valid) begin
        addr_next = {req_data[16:13], req_data[8:4]};
      end else if (request_valid_q) begin
        addr_next = {row, column_next};
      end else if (read10_q) begin
        addr_next = {row_next, column};
      end else if (read11_q) begin
        addr_next = {row_next, column_next};
      end else begin
        addr_next = access_addr_q;
      end
    end

    // register access, served in a cycle without a lookup read
    assign access_issue = access_pending_q && !lookup_read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_pending_q <= 1'b0;
        access_write_q <= 1'b0;
        access_addr_q <= '0;
        access_wdata_q <= '0;
      end else if (mdl_acc_valid[m]) begin
        access_pending_q <= 1'b1;
        access_write_q <= mdl_acc_write;
        access_addr_q <= mdl_acc_addr;
        access_wdata_q <= mdl_acc_wdata;
      end else if (access_issue) begin
        access_pending_q <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_op_q <= 1'b0;
        access_read_q <= 1'b0;
        access_done_q <= 1'b0;
      end else begin
        access_op_q <= access_issue;
        access_read_q <= access_op_q;
        access_done_q <= access_read_q;
      end
    end

    // macro pins
    always_ff @(posedge clk) begin
      if (!mem_rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= lookup_read || access_issue;
        wen_q <= access_issue && access_write_q;
        ren_q <= lookup_read || (access_issue && !access_write_q);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= '0;
      end else begin
        addr_q <= addr_next;
      end
    end

    assign request_valid[m] = request_valid_q;
    assign request_frac[8*m +: 8] = {request_q[12:9], request_q[3:0]};
    assign model_busy[m] = request_valid_q || read10_q || read11_q || access_pending_q || men_q;
    assign men[m] = men_q;
    assign wen[m] = wen_q;
    assign ren[m] = ren_q;
    assign addr[9*m +: 9] = addr_q;
    assign din[32*m +: 32] = access_wdata_q;
    assign mdl_acc_done[m] = access_done_q;
  end

  // read data, one cycle after the macro edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= dout;
    end
  end

  assign mdl_acc_rdata = dout_q;

  // interpolator entry, at most one partition per cycle
  always_comb begin
    entry_part = '0;
    entry_frac = '0;
    for (int m = 0; m < 4; m++) begin
      if (request_valid[m]) begin
        entry_part = 2'(m);
        entry_frac = request_frac[8*m +: 8];
      end
    end
  end

  assign entry_valid = |request_valid;

  mpc_interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (entry_valid),
    .in_part     (entry_part),
    .in_elev_frac(entry_frac[7:4]),
    .in_azim_frac(entry_frac[3:0]),
    .word        (dout_q),
    .out_valid   (result_valid),
    .out_part    (result_part),
    .out_data    (result_data)
  );

  // response registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      rsp_data_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        rsp_valid_q[m] <= result_valid && (result_part == 2'(m));
        if (result_valid && (result_part == 2'(m))) begin
          rsp_data_q[40*m +: 40] <= result_data;
        end
      end
    end
  end

  assign mdl_rsp_valid = rsp_valid_q;
  assign mdl_rsp_data = rsp_data_q;

  // BIST command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_inv_q <= 1'b0;
      bist_bg_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_inv_q <= bist_inv;
      bist_bg_q <= bist_bg;
      bist_clear_q <= bist_clear;
    end
  end

  // models
  mpc_sram_512x32 u_model0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[8:0]),
    .din       (din[31:0]),
    .dout      (dout[31:0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_inv  (bist_inv_q),
    .bist_bg   (bist_bg_q),
    .bist_clear(bist_clear_q),
    .bist_pass (bist_pass_model[0]),
    .bist_sig  (bist_sig_model[31:0])
  );

  mpc_sram_512x32 u_model1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[17:9]),
    .din       (din[63:32]),
    .dout      (dout[63:32]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_inv  (bist_inv_q),
    .bist_bg   (bist_bg_q),
    .bist_clear(bist_clear_q),
    .bist_pass (bist_pass_model[1]),
    .bist_sig  (bist_sig_model[63:32])
  );

  mpc_sram_512x32 u_model2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (men[2]),
    .wen       (wen[2]),
    .ren       (ren[2]),
    .addr      (addr[26:18]),
    .din       (din[95:64]),
    .dout      (dout[95:64]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_inv  (bist_inv_q),
    .bist_bg   (bist_bg_q),
    .bist_clear(bist_clear_q),
    .bist_pass (bist_pass_model[2]),
    .bist_sig  (bist_sig_model[95:64])
  );

  mpc_sram_512x32 u_model3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .mem_rst_n (mem_rst_n),
    .men       (men[3]),
    .wen       (wen[3]),
    .ren       (ren[3]),
    .addr      (addr[35:27]),
    .din       (din[127:96]),
    .dout      (dout[127:96]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_inv  (bist_inv_q),
    .bist_bg   (bist_bg_q),
    .bist_clear(bist_clear_q),
    .bist_pass (bist_pass_model[3]),
    .bist_sig  (bist_sig_model[127:96])
  );

  assign lookup_idle = !(|model_busy);

  // every lookup is answered exactly 8 cycles after its request, and each
  // partition requests only two cycles after its own slot
  for (genvar m = 0; m < 4; m++) begin : g_check
    a_round_trip : assert property (
      @(posedge clk) disable iff (!rst_n) $past(mdl_req_valid[m], 8) |-> mdl_rsp_valid[m]
    );

    a_answered_request : assert property (
      @(posedge clk) disable iff (!rst_n) mdl_rsp_valid[m] |-> $past(mdl_req_valid[m], 8)
    );

    a_own_slot : assert property (
      @(posedge clk) disable iff (!rst_n) mdl_req_valid[m] |-> $past(mdl_slot[m], 2)
    );
  end

endmodule
