module port_watch #(
  parameter int      WIDTH = 1,
  parameter string   NAME = "",
  parameter string   CLOCK = "core",
  parameter realtime WINDOW = 3.9ns
) (
  input logic             clk,
  input logic [1:0]       rule,
  input logic [WIDTH-1:0] expected,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  import port_timing::*;

  corner_t timing = corner();
  realtime arrival;
  realtime period;

  int equal_samples = 0;
  int known_samples = 0;
  int free_samples = 0;
  int free_unknown = 0;
  int wrong = 0;
  realtime first_wrong = 0;
  logic [WIDTH-1:0] first_early;
  logic [WIDTH-1:0] first_late;
  string first_rule;
  logic [WIDTH-1:0] checked_value;
  logic [WIDTH-1:0] last_known;
  bit value_seen = 1'b0;

  initial begin
    case (CLOCK)
      "ring": begin
        arrival = timing.ring;
        period = RING_PERIOD;
      end
      "tap": begin
        arrival = timing.tap;
        period = TCK_PERIOD;
      end
      default: begin
        arrival = timing.core;
        period = CORE_PERIOD;
      end
    endcase
  end

  // The output must hold its value over the window that its output delay
  // leaves before the next edge arrives at the registers, so it is read at
  // both ends of that window. The rule in force at the later read applies.
  // The later read comes 1 ps early, so that a run without delays does not
  // race the edge itself.
  always @(posedge clk) begin
    fork
      begin
        logic [WIDTH-1:0] early;
        logic [WIDTH-1:0] late;
        logic [1:0] applied;
        logic [WIDTH-1:0] wanted;
        #(period + arrival - WINDOW);
        early = value;
        #(WINDOW - 1ps);
        late = value;
        applied = rule;
        wanted = expected;
        case (applied)
          EQUAL: begin
            equal_samples++;
            if (!value_seen) begin
              checked_value = wanted;
              value_seen = 1'b1;
            end
            if (early !== wanted || late !== wanted) miss(early, late, $sformatf("defined %b", wanted));
          end
          KNOWN: begin
            known_samples++;
            last_known = late;
            if ($isunknown(early) || $isunknown(late) || early !== late) miss(early, late, "defined as known and held");
          end
          default: begin
            free_samples++;
            if ($isunknown(late)) free_unknown++;
          end
        endcase
      end
    join_none
  end

  function automatic void miss(logic [WIDTH-1:0] early, logic [WIDTH-1:0] late, string rule);
    if (wrong == 0) begin
      first_wrong = $realtime;
      first_early = early;
      first_late = late;
      first_rule = rule;
    end
    wrong++;
  endfunction

  // 1 on a failure
  function automatic bit report();
    string checked;
    checked = "";
    if (equal_samples > 0) checked = $sformatf("%h in %0d samples", checked_value, equal_samples);
    if (known_samples > 0) begin
      checked = {checked, checked == "" ? "" : ", ", $sformatf("known in %0d (last %h)", known_samples, last_known)};
    end
    if (equal_samples + known_samples == 0) begin
      $display("note %s: not defined here, unknown in %0d of %0d samples", NAME, free_unknown, free_samples);
      return 1'b0;
    end
    if (wrong > 0) begin
      $display("FAIL %s: %0d of %0d samples wrong, first in the window ending at %0.3f ns (%b, then %b; %s)", NAME, wrong,
               equal_samples + known_samples, first_wrong / 1ns, first_early, first_late, first_rule);
      return 1'b1;
    end
    $display("PASS %s: %s%s", NAME, checked,
             free_samples > 0 ? $sformatf(", not defined in %0d (unknown in %0d)", free_samples, free_unknown) : "");
    return 1'b0;
  endfunction

endmodule
