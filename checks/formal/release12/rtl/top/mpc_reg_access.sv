module mpc_reg_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [63:0]  access_wdata,
  output logic         access_done,
  output logic [63:0]  access_rdata,
  input  logic [3:0]   part_ready,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  output logic [1:0]   part_capture,
  output logic         part_upper,
  input  logic [127:0] part_rdata,
  output logic [3:0]   mdl_acc_valid,
  output logic         mdl_acc_write,
  output logic [8:0]   mdl_acc_addr,
  output logic [31:0]  mdl_acc_wdata,
  input  logic [3:0]   mdl_acc_done,
  output logic [1:0]   model_capture,
  output logic         model_upper,
  input  logic [63:0]  model_rdata,
  input  logic         nco_sent,
  input  logic         est_sent,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  output logic         memory_idle
);

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_A5C0_0001;

  logic        decode_q;
  logic        wait_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [63:0] wdata_q;
  logic [3:0]  cfg_valid_q;
  logic [3:0]  mdl_valid_q;
  logic [3:0]  part_wait_q;
  logic        model_wait_q;
  logic [3:0]  cfg_done_q;
  logic [3:0]  mdl_done_q;
  logic        nco_sent_q;
  logic        est_sent_q;
  logic [31:0] nco_count_q;
  logic [31:0] est_count_q;
  logic [63:0] scratch_q;
  logic [1:0]  part;
  logic [1:0]  model;
  logic        offset_used;
  logic        offset_memory;
  logic        to_part;
  logic        to_broadcast;
  logic        to_model;
  logic        to_top;
  logic        memory;
  logic        stall;
  logic        issue_part;
  logic        issue_broadcast;
  logic        issue_model;
  logic        finish_now;
  logic [3:0]  part_waiting;
  logic        model_waiting;
  logic        finish_wait;
  logic [63:0] top_rdata;

  // access registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else if (access_start) begin
      write_q <= access_write;
      addr_q <= access_addr;
      wdata_q <= access_wdata;
    end
  end

  // address decode
  assign part = addr_q[14:13];
  assign model = addr_q[10:9];
  assign offset_used = addr_q[12:11] == 2'b00 && (!addr_q[10] || addr_q[9:5] == 5'd0);
  assign offset_memory = addr_q[12:10] == 3'b000;
  assign to_part = !addr_q[15] && offset_used;
  assign to_broadcast = addr_q[15:13] == 3'b111 && offset_used && write_q;
  assign to_model = addr_q[15:11] == 5'b10000;
  assign to_top = addr_q[15:2] == 14'h3000;
  assign memory = ((to_part || to_broadcast) && offset_memory) || to_model;

  // memories wait for the end of a BIST run, and a broadcast waits for every
  // partition to leave reset, but a single access to a partition in reset
  // ends at once with read data 0 so that it cannot hang
  assign stall = (memory && bist_busy) || (to_broadcast && part_ready != 4'hF);
  assign issue_part = decode_q && !stall && to_part && part_ready[part];
  assign issue_broadcast = decode_q && !stall && to_broadcast;
  assign issue_model = decode_q && !stall && to_model;
  assign finish_now = decode_q && !stall && !issue_part && !to_broadcast && !to_model;

  assign part_waiting = part_wait_q & ~cfg_done_q & part_ready;
  assign model_waiting = model_wait_q && !mdl_done_q[model];
  assign finish_wait = wait_q && part_waiting == 4'd0 && !model_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_q <= 1'b0;
      wait_q <= 1'b0;
      cfg_valid_q <= '0;
      mdl_valid_q <= '0;
      part_wait_q <= '0;
      model_wait_q <= 1'b0;
    end else begin
      cfg_valid_q <= '0;
      mdl_valid_q <= '0;
      if (access_start) begin
        decode_q <= 1'b1;
      end else if (decode_q && !stall) begin
        decode_q <= 1'b0;
      end
      if (issue_part) begin
        cfg_valid_q[part] <= 1'b1;
        part_wait_q[part] <= 1'b1;
      end else if (issue_broadcast) begin
        cfg_valid_q <= 4'hF;
        part_wait_q <= 4'hF;
      end else begin
        part_wait_q <= part_waiting;
      end
      if (issue_model) begin
        mdl_valid_q[model] <= 1'b1;
        model_wait_q <= 1'b1;
      end else begin
        model_wait_q <= model_waiting;
      end
      if (issue_part || issue_broadcast || issue_model) begin
        wait_q <= 1'b1;
      end else if (finish_wait) begin
        wait_q <= 1'b0;
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = write_q;
  assign cfg_addr = addr_q[10:0];
  assign cfg_wdata = wdata_q;
  assign mdl_acc_valid = mdl_valid_q;
  assign mdl_acc_write = write_q;
  assign mdl_acc_addr = addr_q[8:0];
  assign mdl_acc_wdata = wdata_q[31:0];
  assign memory_idle = !(wait_q && memory);

  // returned data
  // the data banks clock only while their access is outstanding, the done
  // flags on every cycle so that a done pulse never lingers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done_q <= '0;
      mdl_done_q <= '0;
    end else begin
      cfg_done_q <= cfg_done;
      mdl_done_q <= mdl_acc_done;
    end
  end

  // each column of partitions and models captures its own read data, next to
  // its pins, so that one bus a column runs to this block
  assign part_capture[0] = part_wait_q[0] || part_wait_q[2];
  assign part_capture[1] = part_wait_q[1] || part_wait_q[3];
  assign part_upper = part[1];
  assign model_capture[0] = model_wait_q && !model[0];
  assign model_capture[1] = model_wait_q && model[0];
  assign model_upper = model[1];

  // top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_sent_q <= 1'b0;
      est_sent_q <= 1'b0;
      nco_count_q <= '0;
      est_count_q <= '0;
    end else begin
      nco_sent_q <= nco_sent;
      est_sent_q <= est_sent;
      if (nco_sent_q) begin
        nco_count_q <= nco_count_q + 32'd1;
      end
      if (est_sent_q) begin
        est_count_q <= est_count_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (finish_now && to_top && write_q && addr_q[1:0] == 2'd2) begin
      scratch_q <= wdata_q;
    end
  end

  always_comb begin
    case (addr_q[1:0])
      2'd0: top_rdata = ID_VALUE;
      2'd1: top_rdata = {57'd0, bist_pass, bist_done, bist_busy, part_ready};
      2'd2: top_rdata = scratch_q;
      default: top_rdata = {est_count_q, nco_count_q};
    endcase
  end

  // completion
  assign access_done = finish_now || finish_wait;

  always_comb begin
    if (wait_q && model_wait_q) begin
      access_rdata = {32'd0, model_rdata[32*model[0] +: 32]};
    end else if (wait_q && cfg_done_q[part]) begin
      access_rdata = part_rdata[64*part[0] +: 64];
    end else if (!wait_q && to_top) begin
      access_rdata = top_rdata;
    end else begin
      access_rdata = '0;
    end
  end

endmodule
