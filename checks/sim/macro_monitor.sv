package macro_monitor_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // the top's test_mode port, which macro_monitor_top drives
  logic test_mode;

  int macros;
  int macros_clocked;
  int edges;
  int test_edges;
  int switches;
  int switch_errors;
  int switch_macros;
  int test_errors;
  int test_macros;
  string first_error;

  // errors printed per macro and rule; the rest are only counted
  localparam int SHOWN = 3;

endpackage

// Bound to every memory macro. Each rising edge of A_CLK takes the pins as
// they were just before it, so a register that changes a pin on the same
// edge in a run without delays is not mistaken for the value at the edge.
module macro_monitor (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_BIST_EN,
  input wire A_BIST_MEN
);

  timeunit 1ns;
  timeprecision 1ps;

  string macro;
  int edges;
  int switch_errors;
  int test_errors;
  logic enables_before;
  logic men_before;
  logic bist_men_before;
  logic bist_en_before;
  realtime edge_before;
  bit bist_en_known;
  bit after_switch;

  clocking pins @(posedge A_CLK);
    input men = A_MEN;
    input bist_en = A_BIST_EN;
    input bist_men = A_BIST_MEN;
    input test_mode = macro_monitor_pkg::test_mode;
  endclocking

  initial begin
    string path;
    path = $sformatf("%m");
    macro = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        macro = path.substr(0, i - 1);
        break;
      end
    end
    macro_monitor_pkg::macros++;
    enables_before = 1'b0;
    bist_en_before = 1'bx;
  end

  // the switch rule: A_MEN and A_BIST_MEN low at the edge before, at and
  // after a change of A_BIST_EN, whichever port is selected
  task automatic switch_error(string which, realtime at, logic men, logic bist_men, logic bist_en);
    switch_errors++;
    macro_monitor_pkg::switch_errors++;
    if (switch_errors == 1) macro_monitor_pkg::switch_macros++;
    if (macro_monitor_pkg::first_error == "")
      macro_monitor_pkg::first_error = $sformatf("%s at %.3f ns, %s a change of A_BIST_EN", macro, at, which);
    if (switch_errors <= macro_monitor_pkg::SHOWN)
      $error("macro monitor: %s at %.3f ns, %s a change of A_BIST_EN: A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b",
             macro, at, which, men, bist_men, bist_en);
  endtask

  always @(pins) begin
    logic enables;
    logic operation;
    bit change;
    edges++;
    macro_monitor_pkg::edges++;
    if (edges == 1) macro_monitor_pkg::macros_clocked++;

    enables = pins.men !== 1'b0 || pins.bist_men !== 1'b0;
    change = bist_en_known && pins.bist_en !== bist_en_before;
    if (change) begin
      macro_monitor_pkg::switches++;
      if (enables_before) switch_error("the edge before", edge_before, men_before, bist_men_before, bist_en_before);
      if (enables) switch_error("the edge of", $realtime, pins.men, pins.bist_men, pins.bist_en);
    end else if (after_switch && enables) begin
      switch_error("the edge after", $realtime, pins.men, pins.bist_men, pins.bist_en);
    end
    after_switch = change;
    enables_before = enables;
    men_before = pins.men;
    bist_men_before = pins.bist_men;
    edge_before = $realtime;
    bist_en_before = pins.bist_en;
    if (!$isunknown(pins.bist_en)) bist_en_known = 1'b1;

    // no operation of either port while test_mode is high
    operation = pins.men !== 1'b0 || (pins.bist_men !== 1'b0 && pins.bist_en !== 1'b0);
    if (pins.test_mode !== 1'b0) begin
      macro_monitor_pkg::test_edges++;
      if (operation) begin
        test_errors++;
        macro_monitor_pkg::test_errors++;
        if (test_errors == 1) macro_monitor_pkg::test_macros++;
        if (macro_monitor_pkg::first_error == "")
          macro_monitor_pkg::first_error = $sformatf("%s at %.3f ns, test_mode %b", macro, $realtime, pins.test_mode);
        if (test_errors <= macro_monitor_pkg::SHOWN)
          $error("macro monitor: %s at %.3f ns, an operation with test_mode %b: A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b",
                 macro, $realtime, pins.test_mode, pins.men, pins.bist_men, pins.bist_en);
      end
    end
  end

endmodule

// Bound to the top: passes its test_mode to the macros' monitors and
// prints the verdict. +macro_monitor_macros=N sets the number of macros
// that must be watched.
module macro_monitor_top (
  input wire test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  import macro_monitor_pkg::*;

  assign macro_monitor_pkg::test_mode = test_mode;

  // the counts so far at each change of test_mode, by phase of the bench
  always @(test_mode)
    $display("note macro monitor: test_mode %b at %.3f ns; so far %0d edges, %0d with an access next to a change of A_BIST_EN, %0d operations with test_mode high",
             test_mode, $realtime, edges, switch_errors, test_errors);

  final begin
    int expected;
    string counts;
    if (!$value$plusargs("macro_monitor_macros=%d", expected)) expected = 0;
    counts = $sformatf("%0d macros, %0d of them clocked, %0d clock edges checked (%0d with test_mode high), %0d changes of A_BIST_EN",
                       macros, macros_clocked, edges, test_edges, switches);
    if (edges == 0 || macros_clocked < macros || (expected > 0 && macros != expected))
      $display("FAIL macro monitor: %s, every one of %0d macros must be clocked", counts, (expected > 0) ? expected : macros);
    else if (switch_errors + test_errors > 0)
      $display("FAIL macro monitor: %s; %0d edges with an access next to a change of A_BIST_EN at %0d macros, %0d operations with test_mode high at %0d macros; the first at %s",
               counts, switch_errors, switch_macros, test_errors, test_macros, first_error);
    else
      $display("PASS macro monitor: %s, no access next to a change of A_BIST_EN and no operation with test_mode high", counts);
  end

endmodule

bind muang_mpc macro_monitor_top u_macro_monitor (.test_mode(test_mode));
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_monitor u_macro_monitor (.A_CLK, .A_MEN, .A_BIST_EN, .A_BIST_MEN);
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_monitor u_macro_monitor (.A_CLK, .A_MEN, .A_BIST_EN, .A_BIST_MEN);
bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_monitor u_macro_monitor (.A_CLK, .A_MEN, .A_BIST_EN, .A_BIST_MEN);
