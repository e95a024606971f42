module mpc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        core_up,
  input  logic        link_idle,
  input  logic        link_done,
  input  logic [63:0] read_data,
  output logic        access_ready,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [63:0] access_data
);

  localparam logic [3:0] NODE = 4'hA;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_COLLECT = 4'd3;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic [2:0]  index_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic        capture_q;
  logic        fill_q;
  logic        collected_q;
  logic [1:0]  status_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [63:0] data_q;
  logic        header;
  logic        body;
  logic        for_node;
  logic [3:0]  command;
  logic        pending;
  logic        accept;
  logic        collect;
  logic        truncated;
  logic [15:0] held_word;
  logic [15:0] out_word;

  // input register and word position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      index_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q <= in_data;
      if (in_valid && in_valid_q && index_q != 3'd5) begin
        index_q <= index_q + 3'd1;
      end else begin
        index_q <= '0;
      end
    end
  end

  // header decode
  assign header = in_valid_q && index_q == 3'd0;
  assign body = in_valid_q && index_q != 3'd0;
  assign command = in_data_q[11:8];
  assign for_node = header && in_data_q[15:12] == NODE && !in_data_q[0];
  assign pending = status_q == STATUS_PENDING;
  assign accept = for_node && (command == CMD_WRITE || command == CMD_READ) && !pending && link_idle && core_up;
  assign collect = for_node && command == CMD_COLLECT;
  assign truncated = capture_q && !in_valid_q;

  always_comb begin
    case (index_q)
      3'd1: held_word = addr_q;
      3'd2: held_word = data_q[63:48];
      3'd3: held_word = data_q[47:32];
      3'd4: held_word = data_q[31:16];
      default: held_word = data_q[15:0];
    endcase
  end

  always_comb begin
    if (accept) begin
      out_word = {in_data_q[15:1], 1'b1};
    end else if (collect) begin
      out_word = {in_data_q[15:4], status_q, in_data_q[1], 1'b1};
    end else if (fill_q && body) begin
      out_word = held_word;
    end else begin
      out_word = in_data_q;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= in_valid_q;
      out_data_q <= out_word;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      fill_q <= 1'b0;
      collected_q <= 1'b0;
    end else begin
      if (header) begin
        capture_q <= accept;
        fill_q <= collect && status_q != STATUS_NONE;
      end else if (!in_valid_q || index_q == 3'd5) begin
        capture_q <= 1'b0;
        fill_q <= 1'b0;
      end
      if (accept) begin
        collected_q <= 1'b0;
      end else if (capture_q && body && index_q == 3'd5) begin
        collected_q <= 1'b1;
      end
    end
  end

  // no reset here, because the core side may still copy these for a few cycles
  // after a ring reset has dropped the request
  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= command == CMD_WRITE;
    end
    if (capture_q && body) begin
      case (index_q)
        3'd1: addr_q <= in_data_q;
        3'd2: data_q[63:48] <= in_data_q;
        3'd3: data_q[47:32] <= in_data_q;
        3'd4: data_q[31:16] <= in_data_q;
        default: data_q[15:0] <= in_data_q;
      endcase
    end else if (pending && link_done && !write_q) begin
      data_q <= read_data;
    end
  end

  // access status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= STATUS_NONE;
    end else if (accept) begin
      status_q <= STATUS_PENDING;
    end else if (pending && link_done) begin
      status_q <= STATUS_DONE;
    end else if (pending && !core_up) begin
      status_q <= STATUS_LOST;
    end else if (pending && truncated) begin
      status_q <= STATUS_NONE;
    end
  end

  assign access_ready = pending && collected_q;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_data = data_q;

endmodule
