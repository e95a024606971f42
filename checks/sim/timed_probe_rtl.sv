// the RTL has no clock tree to measure
module timed_probe;

  bit netlist = 1'b0;
  real core_arrival [2] = '{0.0, 0.0};
  real ring_arrival [2] = '{0.0, 0.0};
  bit core_done = 1'b1;
  bit ring_done = 1'b1;

endmodule
