// The registers named here are those that the port budgets of the
// constraints are measured from at the slow and the fast corner, as the
// sign-off timing of release 1.2's top chose them.
module timed_probe;

  timeunit 1ns;
  timeprecision 1ps;

  bit netlist = 1'b1;
  real core_arrival [2] = '{0.0, 0.0};
  real ring_arrival [2] = '{0.0, 0.0};
  int core_count = 0;
  int ring_count = 0;
  wire core_done = core_count == 2;
  wire ring_done = ring_count == 2;

  wire [1:0] core_pins = {timed_func_tb.dut.\u_model_lookup/dout_q[40]$_DFF_PP0_ .CLK,
                          timed_func_tb.dut.\u_model_lookup/rsp_data_q[35]$_DFFE_PP0P_ .CLK};
  wire [1:0] ring_pins = {timed_func_tb.dut.\u_ctrl/u_ring_node/data_q[13]$_DFFE_PP_ .CLK,
                          timed_func_tb.dut.\u_ctrl/u_ring_node/data_q[58]$_DFFE_PP_ .CLK};

  // the mean over four edges; a pin with no edge within 20 ns reads 0
  for (genvar c = 0; c < 2; c++) begin : g_corner
    initial begin
      realtime start;
      real total;
      total = 0.0;
      for (int i = 0; i < 4; i++) begin
        @(posedge timed_func_tb.clk_core);
        start = $realtime;
        fork
          @(posedge core_pins[c]);
          #20.0;
        join_any
        disable fork;
        if ($realtime - start >= 20.0) total = -1.0e6;
        total += $realtime - start;
      end
      core_arrival[c] = (total > 0.0) ? total / 4.0 : 0.0;
      core_count++;
    end

    initial begin
      realtime start;
      real total;
      total = 0.0;
      for (int i = 0; i < 4; i++) begin
        @(posedge timed_func_tb.clk_ring);
        start = $realtime;
        fork
          @(posedge ring_pins[c]);
          #20.0;
        join_any
        disable fork;
        if ($realtime - start >= 20.0) total = -1.0e6;
        total += $realtime - start;
      end
      ring_arrival[c] = (total > 0.0) ? total / 4.0 : 0.0;
      ring_count++;
    end
  end

endmodule
