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

  logic [3:0]   read_last;
  logic [3:0]   model_busy;
  logic [3:0]   men;
  logic [3:0]   wen;
  logic [3:0]   ren;
  logic [35:0]  addr;
  logic [127:0] dout;
  logic [127:0] dout_q;

  logic [16:0]  entry_request;
  logic         entry_valid;
  logic [1:0]   entry_part;
  logic         result_valid;
  logic [1:0]   result_part;
  logic [39:0]  result_data;
  logic [3:0]   rsp_valid_q;
  logic [39:0]  rsp_data_q;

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
  // a partition loads its request register only in its own slot, so the
  // request stays on the port for the four reads and the interpolator entry
  for (genvar m = 0; m < 4; m++) begin : g_model
    logic [16:0] req_data;
    logic [3:0]  row;
    logic [3:0]  row_next;
    logic [4:0]  column;
    logic [4:0]  column_next;
    logic        read01_q;
    logic        read10_q;
    logic        read11_q;
    logic        lookup_read;
    logic        access_pending_q;
    logic        access_issue;
    logic        access_op_q;
    logic        access_read_q;
    logic        access_done_q;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [8:0]  addr_next;
    logic [8:0]  addr_q;

    assign req_data = mdl_req_data[17*m +: 17];

    // read sequence
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read01_q <= 1'b0;
        read10_q <= 1'b0;
        read11_q <= 1'b0;
      end else begin
        read01_q <= mdl_req_valid[m];
        read10_q <= read01_q;
        read11_q <= read10_q;
      end
    end

    // row r1 clamps at 15, column c1 wraps within the row
    assign row = req_data[16:13];
    assign column = req_data[8:4];
    assign row_next = (row == 4'd15) ? row : row + 4'd1;
    assign column_next = column + 5'd1;

    assign lookup_read = mdl_req_valid[m] || read01_q || read10_q || read11_q;

    always_comb begin
      if (mdl_req_valid[m]) begin
        addr_next = {row, column};
      end else if (read01_q) begin
        addr_next = {row, column_next};
      end else if (read10_q) begin
        addr_next = {row_next, column};
      end else if (read11_q) begin
        addr_next = {row_next, column_next};
      end else begin
        addr_next = mdl_acc_addr;
      end
    end

    // register access, served in a cycle without a lookup read
    // its address, data and direction stay on the access port until it is done
    assign access_issue = access_pending_q && !lookup_read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_pending_q <= 1'b0;
      end else if (mdl_acc_valid[m]) begin
        access_pending_q <= 1'b1;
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
        wen_q <= access_issue && mdl_acc_write;
        ren_q <= lookup_read || (access_issue && !mdl_acc_write);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= '0;
      end else begin
        addr_q <= addr_next;
      end
    end

    assign read_last[m] = read11_q;
    assign model_busy[m] = read01_q || read10_q || read11_q || access_pending_q || men_q;
    assign men[m] = men_q;
    assign wen[m] = wen_q;
    assign ren[m] = ren_q;
    assign addr[9*m +: 9] = addr_q;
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

  // interpolator entry, with v00 in the read data
  always_comb begin
    entry_part = '0;
    entry_request = '0;
    for (int m = 0; m < 4; m++) begin
      if (read_last[m]) begin
        entry_part = 2'(m);
      end
      entry_request |= {17{read_last[m]}} & mdl_req_data[17*m +: 17];
    end
  end

  assign entry_valid = |read_last;

  mpc_interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (entry_valid),
    .in_part     (entry_part),
    .in_elev_frac(entry_request[12:9]),
    .in_azim_frac(entry_request[3:0]),
    .word        (dout_q),
    .out_valid   (result_valid),
    .out_part    (result_part),
    .out_data    (result_data)
  );

  // response register, one for all four partitions, which take the data only
  // with their own valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      rsp_data_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        rsp_valid_q[m] <= result_valid && (result_part == 2'(m));
      end
      if (result_valid) begin
        rsp_data_q <= result_data;
      end
    end
  end

  assign mdl_rsp_valid = rsp_valid_q;
  assign mdl_rsp_data = {4{rsp_data_q}};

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
    .din       (mdl_acc_wdata),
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
    .din       (mdl_acc_wdata),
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
    .din       (mdl_acc_wdata),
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
    .din       (mdl_acc_wdata),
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

  // every lookup is answered exactly 8 cycles after its request, each
  // partition requests only two cycles after its own slot, and its request
  // stays on the port until the interpolator has taken its fractions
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

    a_request_held : assert property (
      @(posedge clk) disable iff (!rst_n)
        $past(mdl_req_valid[m], 3) |-> mdl_req_data[17*m +: 17] == $past(mdl_req_data[17*m +: 17], 3)
    );
  end

endmodule
