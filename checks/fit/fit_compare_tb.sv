`timescale 1ns / 1ps

// one fit selector against its reference under the same rounds
module fit_compare_pair #(
  parameter int LANES = 2,
  parameter int STREAM = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   checked,
  output int   failed
);

  localparam int ROUNDS = (64 + LANES - 1) / LANES;

  logic [LANES-1:0]    res_valid;
  logic [LANES*6-1:0]  res_shape;
  logic [LANES*20-1:0] res_c_re;
  logic [LANES*20-1:0] res_c_im;
  logic [LANES*12-1:0] res_e;
  logic [LANES*13-1:0] res_r_re;
  logic [LANES*13-1:0] res_r_im;
  logic                res_last;

  typedef struct packed {
    logic        none;
    logic [5:0]  shape;
    logic [18:0] c0_re;
    logic [18:0] c0_im;
    logic [11:0] e0;
    logic [18:0] ck_re;
    logic [18:0] ck_im;
    logic [11:0] ek;
    logic [12:0] rk_re;
    logic [12:0] rk_im;
  } result_t;

  logic    new_valid;
  logic    new_take;
  result_t new_result;
  logic    new_idle;
  logic    ref_valid;
  logic    ref_take;
  result_t ref_result;
  logic    ref_idle;

  mpc_fit_select #(
    .LANES(LANES)
  ) u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .res_valid  (res_valid),
    .res_shape  (res_shape),
    .res_c_re   (res_c_re),
    .res_c_im   (res_c_im),
    .res_e      (res_e),
    .res_r_re   (res_r_re),
    .res_r_im   (res_r_im),
    .res_last   (res_last),
    .fit_valid  (new_valid),
    .fit_take   (new_take),
    .fit_none   (new_result.none),
    .fit_shape  (new_result.shape),
    .fit_c0_re  (new_result.c0_re),
    .fit_c0_im  (new_result.c0_im),
    .fit_e0     (new_result.e0),
    .fit_ck_re  (new_result.ck_re),
    .fit_ck_im  (new_result.ck_im),
    .fit_ek     (new_result.ek),
    .fit_rk_re  (new_result.rk_re),
    .fit_rk_im  (new_result.rk_im),
    .select_idle(new_idle)
  );

  mpc_fit_select_ref #(
    .LANES(LANES)
  ) u_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .res_valid  (res_valid),
    .res_shape  (res_shape),
    .res_c_re   (res_c_re),
    .res_c_im   (res_c_im),
    .res_e      (res_e),
    .res_r_re   (res_r_re),
    .res_r_im   (res_r_im),
    .res_last   (res_last),
    .fit_valid  (ref_valid),
    .fit_take   (ref_take),
    .fit_none   (ref_result.none),
    .fit_shape  (ref_result.shape),
    .fit_c0_re  (ref_result.c0_re),
    .fit_c0_im  (ref_result.c0_im),
    .fit_e0     (ref_result.e0),
    .fit_ck_re  (ref_result.ck_re),
    .fit_ck_im  (ref_result.ck_im),
    .fit_ek     (ref_result.ek),
    .fit_rk_re  (ref_result.rk_re),
    .fit_rk_im  (ref_result.rk_im),
    .select_idle(ref_idle)
  );

  // operands, with the extremes of every field and repeats for ties
  int unsigned seed_state;

  function automatic int unsigned draw();
    seed_state = seed_state * 32'd1664525 + 32'd1013904223;
    return seed_state ^ (seed_state >> 13);
  endfunction

  function automatic logic [18:0] draw_c();
    case (draw() % 8)
      0:       return 19'h40000;
      1:       return 19'h3ffff;
      2:       return 19'(draw() % 401) - 19'd200;
      3:       return 19'(draw() % 262145) - 19'd131072;
      default: return 19'(draw());
    endcase
  endfunction

  function automatic logic [11:0] draw_e();
    case (draw() % 6)
      0:       return 12'hfff;
      1:       return 12'(draw() % 16);
      2:       return 12'h800;
      default: return 12'(draw());
    endcase
  endfunction

  function automatic logic [12:0] draw_r();
    case (draw() % 8)
      0:       return 13'h1000;
      1:       return 13'h0fff;
      2:       return 13'(draw() % 101) - 13'd50;
      3:       return 13'(draw() % 4097) - 13'd2048;
      default: return 13'(draw());
    endcase
  endfunction

  logic [18:0] last_c_re;
  logic [18:0] last_c_im;
  logic [11:0] last_e;
  logic [12:0] last_r_re;
  logic [12:0] last_r_im;

  task automatic drive_round(input int round, input bit no_fit);
    for (int j = 0; j < LANES; j++) begin
      int shape;
      int kind;
      shape = round * LANES + j;
      res_valid[j] = shape < 64;
      res_shape[j*6 +: 6] = 6'(shape);
      kind = draw() % 16;
      if (kind == 0) begin
        // same operands as the shape before, a tie
      end else if (kind == 1 || no_fit) begin
        last_c_re = draw_c();
        last_c_im = draw_c();
        last_e = 12'd0;
        last_r_re = 13'd0;
        last_r_im = 13'd0;
      end else if (kind == 2) begin
        // with E_0 = 2048 only bit 22 of D_k is set
        last_c_re = draw_c();
        last_c_im = draw_c();
        last_e = 12'h800;
        last_r_re = 13'd0;
        last_r_im = 13'd0;
      end else begin
        last_c_re = draw_c();
        last_c_im = draw_c();
        last_e = draw_e();
        last_r_re = draw_r();
        last_r_im = draw_r();
      end
      // the selector reads 19 of the 20 bits
      res_c_re[j*20 +: 20] = {1'(draw()), last_c_re};
      res_c_im[j*20 +: 20] = {1'(draw()), last_c_im};
      res_e[j*12 +: 12] = last_e;
      res_r_re[j*13 +: 13] = last_r_re;
      res_r_im[j*13 +: 13] = last_r_im;
    end
    res_last = round == ROUNDS - 1;
  endtask

  task automatic clear_round();
    res_valid = '0;
    res_last = 1'b0;
    res_shape = 'x;
    res_c_re = 'x;
    res_c_im = 'x;
    res_e = 'x;
    res_r_re = 'x;
    res_r_im = 'x;
  endtask

  int dumps_driven;
  int dumps;
  int seed;

  initial begin
    if (!$value$plusargs("dumps=%d", dumps)) begin
      dumps = 2000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = 32'(seed) * 32'd7919 + 32'(STREAM);
    done = 1'b0;
    dumps_driven = 0;
    clear_round();
    @(posedge rst_n);
    for (int d = 0; d < dumps; d++) begin
      int gap;
      bit no_fit;
      // dumps chain with no gap most of the time
      gap = (draw() % 4 == 0) ? int'(draw() % 40) : 0;
      no_fit = (draw() % 32) == 0;
      repeat (gap) @(negedge clk);
      for (int r = 0; r < ROUNDS; r++) begin
        repeat (15) @(negedge clk);
        drive_round(r, no_fit);
        @(negedge clk);
        clear_round();
      end
      dumps_driven++;
    end
    repeat (200) @(negedge clk);
    finish_check();
    done = 1'b1;
  end

  // each result is taken 0 to 3 cycles after it appears, the same cycle in both
  int take_wait;
  int take_delay;

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_take <= 1'b0;
      take_wait <= 0;
      take_delay <= 0;
    end else begin
      ref_take <= ref_valid && !ref_take && (take_wait >= take_delay);
      if (!ref_valid || ref_take) begin
        take_wait <= 0;
        take_delay <= int'(draw() % 4);
      end else begin
        take_wait <= take_wait + 1;
      end
    end
  end

  assign new_take = ref_take;

  // the ports agree on every cycle
  int port_failures;

  always @(posedge clk) begin
    if (rst_n && ({new_valid, new_idle, new_result} !== {ref_valid, ref_idle, ref_result})) begin
      port_failures++;
      if (port_failures <= 10) begin
        $display("LANES=%0d ports differ at %0t: valid %b idle %b %h against valid %b idle %b %h", LANES, $time,
                 new_valid, new_idle, new_result, ref_valid, ref_idle, ref_result);
      end
    end
  end

  // the same sequence of values from both, at each hand-over
  typedef logic [127:0] item_t;

  item_t new_items [6][$];
  item_t ref_items [6][$];
  string item_names [6] = '{"power and Y", "D_k", "N_k", "comparison sign", "replacement", "result"};

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_ref.s2_load) begin
        ref_items[0].push_back({u_ref.s1_power_next[35:0], u_ref.s1_y_re_next, u_ref.s1_y_im_next});
        ref_items[1].push_back(item_t'(u_ref.s1_det_next[22:0]));
      end
      if (u_new.s2_load) begin
        new_items[0].push_back({u_new.s1_power_next, u_new.s1_y_re_next, u_new.s1_y_im_next});
      end
      if (u_new.s3_load) begin
        new_items[1].push_back(item_t'(u_new.s2_det_next));
        new_items[2].push_back(item_t'(u_new.s2_captured_next));
      end
      if (u_ref.s3_load) begin
        ref_items[2].push_back(item_t'(u_ref.s2_captured[48:0]));
      end
      if (u_ref.s3_last_phase && !u_ref.first_shape) begin
        ref_items[3].push_back(item_t'(u_ref.s3_sum[56]));
        ref_items[4].push_back(item_t'(u_ref.replace));
      end
      if (u_new.s3_last_phase && !u_new.first_shape) begin
        new_items[3].push_back(item_t'(u_new.s3_sum[$bits(u_new.s3_sum)-1]));
        new_items[4].push_back(item_t'(u_new.replace));
      end
      if (new_take && new_valid) begin
        new_items[5].push_back(item_t'(new_result));
      end
      if (ref_take && ref_valid) begin
        ref_items[5].push_back(item_t'(ref_result));
      end
    end
  end

  int results;

  initial begin
    checked = 0;
    failed = 0;
    results = 0;
    port_failures = 0;
  end

  always @(negedge clk) begin
    for (int k = 0; k < 6; k++) begin
      while (new_items[k].size() > 0 && ref_items[k].size() > 0) begin
        item_t new_item;
        item_t ref_item;
        new_item = new_items[k].pop_front();
        ref_item = ref_items[k].pop_front();
        checked++;
        if (k == 5) begin
          results++;
        end
        if (new_item !== ref_item) begin
          failed++;
          if (failed <= 10) begin
            $display("LANES=%0d %s differs: %h against %h", LANES, item_names[k], new_item, ref_item);
          end
        end
      end
    end
  end

  task automatic finish_check();
    for (int k = 0; k < 6; k++) begin
      if (new_items[k].size() != ref_items[k].size()) begin
        $display("LANES=%0d %s: %0d values left over against %0d", LANES, item_names[k], new_items[k].size(), ref_items[k].size());
        failed++;
      end
    end
    if (results != dumps_driven) begin
      $display("LANES=%0d %0d results for %0d dumps", LANES, results, dumps_driven);
      failed++;
    end
    if (port_failures != 0) begin
      $display("LANES=%0d ports differ on %0d cycles", LANES, port_failures);
      failed++;
    end
    if (!new_idle || !ref_idle) begin
      $display("LANES=%0d a selector is not idle at the end", LANES);
      failed++;
    end
    $display("LANES=%0d: %0d dumps, %0d values compared, %0d failures", LANES, dumps_driven, checked, failed);
  endtask

endmodule

module fit_compare_tb;

  logic clk;
  logic rst_n;
  logic done2;
  logic done3;
  int   checked2;
  int   checked3;
  int   failed2;
  int   failed3;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  fit_compare_pair #(.LANES(2), .STREAM(2)) u_lanes2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .done   (done2),
    .checked(checked2),
    .failed (failed2)
  );

  fit_compare_pair #(.LANES(3), .STREAM(3)) u_lanes3 (
    .clk    (clk),
    .rst_n  (rst_n),
    .done   (done3),
    .checked(checked3),
    .failed (failed3)
  );

  initial begin
    wait (done2 && done3);
    if (failed2 + failed3 == 0 && checked2 > 0 && checked3 > 0) begin
      $display("FIT COMPARE PASS");
    end else begin
      $display("FIT COMPARE FAIL");
    end
    $finish;
  end

endmodule
