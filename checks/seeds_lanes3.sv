// the top bench with three-lane partitions; the top instantiates mpc_part at
// its default, so the lane count is overridden from here
module seeds_top_lanes3;

  muang_mpc_tb #(
    .LANES(3)
  ) bench ();

  defparam bench.dut.u_part0.LANES = 3;
  defparam bench.dut.u_part1.LANES = 3;
  defparam bench.dut.u_part2.LANES = 3;
  defparam bench.dut.u_part3.LANES = 3;

  // an override that did not take must not pass as a two-lane run
  initial begin
    if (bench.dut.u_part0.LANES != 3 || bench.dut.u_part1.LANES != 3 ||
        bench.dut.u_part2.LANES != 3 || bench.dut.u_part3.LANES != 3) begin
      $display("ERROR: partitions not at three lanes");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
