module mpc_part_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [63:0]  cfg_rdata,
  output logic         sh_cfg_req,
  output logic         sh_cfg_write,
  output logic [8:0]   sh_cfg_addr,
  output logic [63:0]  sh_cfg_wdata,
  input  logic         sh_cfg_done,
  input  logic [63:0]  sh_cfg_rdata,
  output logic         ms_cfg_req,
  output logic         ms_cfg_write,
  output logic [7:0]   ms_cfg_addr,
  output logic [63:0]  ms_cfg_wdata,
  input  logic         ms_cfg_done,
  input  logic [63:0]  ms_cfg_rdata,
  output logic         lf_cfg_req,
  output logic         lf_cfg_write,
  output logic [7:0]   lf_cfg_addr,
  output logic [63:0]  lf_cfg_wdata,
  input  logic         lf_cfg_done,
  input  logic [63:0]  lf_cfg_rdata,
  input  logic         est_drop,
  input  logic         frame_error,
  input  logic         dump_done,
  output logic [127:0] gains,
  output logic [35:0]  blend,
  output logic [3:0]   fold,
  output logic [127:0] chan_en
);

  logic         valid_q;
  logic         write_q;
  logic [10:0]  addr_q;
  logic [63:0]  data_q;
  logic         sh_req_q;
  logic         ms_req_q;
  logic         lf_req_q;
  logic         done_q;
  logic         finish;
  logic [31:0]  gain_q [4];
  logic [35:0]  blend_q;
  logic [3:0]   fold_q;
  logic [63:0]  chan_en0_q;
  logic [63:0]  chan_en1_q;
  logic [31:0]  drop_count_q;
  logic [15:0]  frame_error_count_q;
  logic [15:0]  dump_count_q;
  logic         local_access;
  logic         local_write;
  logic [63:0]  local_rdata;
  logic [63:0]  rdata;

  // boundary registers, held until the next access
  // One data register takes the write data at the start of an access and the
  // read data at its end, and drives both directions of the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= cfg_valid;
      if (cfg_valid) begin
        write_q <= cfg_write;
        addr_q <= cfg_addr;
        data_q <= cfg_wdata;
      end else if (finish) begin
        data_q <= rdata;
      end
    end
  end

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_req_q <= 1'b0;
      ms_req_q <= 1'b0;
      lf_req_q <= 1'b0;
    end else begin
      sh_req_q <= valid_q && (addr_q[10:9] == 2'b00);
      ms_req_q <= valid_q && (addr_q[10:8] == 3'b010);
      lf_req_q <= valid_q && (addr_q[10:8] == 3'b011);
    end
  end

  assign sh_cfg_req = sh_req_q;
  assign sh_cfg_write = write_q;
  assign sh_cfg_addr = addr_q[8:0];
  assign sh_cfg_wdata = data_q;
  assign ms_cfg_req = ms_req_q;
  assign ms_cfg_write = write_q;
  assign ms_cfg_addr = addr_q[7:0];
  assign ms_cfg_wdata = data_q;
  assign lf_cfg_req = lf_req_q;
  assign lf_cfg_write = write_q;
  assign lf_cfg_addr = addr_q[7:0];
  assign lf_cfg_wdata = data_q;

  // register file
  assign local_access = valid_q && addr_q[10];
  assign local_write = local_access && write_q && (addr_q[9:4] == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        gain_q[t] <= '0;
      end
      blend_q <= '0;
      fold_q <= '0;
      chan_en0_q <= '0;
      chan_en1_q <= '0;
    end else if (local_write) begin
      case (addr_q[3:0])
        4'h0: gain_q[0] <= data_q[31:0];
        4'h1: gain_q[1] <= data_q[31:0];
        4'h2: gain_q[2] <= data_q[31:0];
        4'h3: gain_q[3] <= data_q[31:0];
        4'h4: blend_q <= data_q[35:0];
        4'h5: fold_q <= data_q[3:0];
        4'h6: chan_en0_q <= data_q;
        4'h7: chan_en1_q <= data_q;
        default: ;
      endcase
    end
  end

  assign gains = {gain_q[3], gain_q[2], gain_q[1], gain_q[0]};
  assign blend = blend_q;
  assign fold = fold_q;
  assign chan_en = {chan_en1_q, chan_en0_q};

  // event counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
      frame_error_count_q <= '0;
      dump_count_q <= '0;
    end else begin
      if (est_drop) begin
        drop_count_q <= drop_count_q + 32'd1;
      end
      if (frame_error) begin
        frame_error_count_q <= frame_error_count_q + 16'd1;
      end
      if (dump_done) begin
        dump_count_q <= dump_count_q + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    local_rdata = '0;
    if (addr_q[9:4] == 6'd0) begin
      case (addr_q[3:0])
        4'h0: local_rdata = {32'd0, gain_q[0]};
        4'h1: local_rdata = {32'd0, gain_q[1]};
        4'h2: local_rdata = {32'd0, gain_q[2]};
        4'h3: local_rdata = {32'd0, gain_q[3]};
        4'h4: local_rdata = {28'd0, blend_q};
        4'h5: local_rdata = {60'd0, fold_q};
        4'h6: local_rdata = chan_en0_q;
        4'h7: local_rdata = chan_en1_q;
        4'h8: local_rdata = {dump_count_q, frame_error_count_q, drop_count_q};
        default: local_rdata = '0;
      endcase
    end
  end

  assign rdata = ({64{local_access}} & local_rdata)
               | ({64{sh_cfg_done}} & sh_cfg_rdata)
               | ({64{ms_cfg_done}} & ms_cfg_rdata)
               | ({64{lf_cfg_done}} & lf_cfg_rdata);

  assign finish = local_access || sh_cfg_done || ms_cfg_done || lf_cfg_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  assign cfg_done = done_q;
  assign cfg_rdata = data_q;

endmodule
