package port_timing;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks of the requirements
  localparam realtime CORE_PERIOD = 8.695ns;
  localparam realtime CORE_HIGH = 4.347ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime TCK_PERIOD = 50ns;

  // The clocks start only after every constant input and tie cell has
  // settled through the netlist, because an edge that meets the power-up
  // settling reports setup violations at registers that are still unknown.
  localparam realtime CLOCK_START = 100ns;
  localparam realtime CORE_START = CLOCK_START + 4.347ns;
  localparam realtime RING_START = CLOCK_START + 3.1ns;
  localparam realtime TCK_START = CLOCK_START + 7.3ns;

  // windows of the constraints, after the mean clock arrival at the registers
  localparam realtime WEST_WINDOW = 3.9ns;
  localparam realtime EAST_WINDOW = 4.3ns;
  localparam realtime RING_WINDOW = 16ns;
  localparam realtime TAP_WINDOW = 20ns;

  // an input changes this long after the mean arrival of its clock's edge,
  // inside its input window
  localparam realtime TAP_INPUT = 10ns;
  localparam realtime RING_INPUT = 8ns;

  // what an output watch requires of a sample
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] KNOWN = 2'd1;
  localparam logic [1:0] EQUAL = 2'd2;

  // Mean arrival of each clock's rising edge at the registers of the routed
  // top with its partitions, from static timing of the sign-off parasitics
  // without derating: slow corner with maximum delays, fast corner with
  // minimum delays. Runs without delays take 0.
  typedef struct {
    string   name;
    realtime core;
    realtime ring;
    realtime tap;
  } corner_t;

  localparam corner_t UNTIMED = '{name: "none", core: 0ns, ring: 0ns, tap: 0ns};
  localparam corner_t SLOW = '{name: "slow", core: 2.320ns, ring: 2.439ns, tap: 1.016ns};
  localparam corner_t FAST = '{name: "fast", core: 1.029ns, ring: 1.012ns, tap: 0.556ns};

  // +corner=slow or +corner=fast
  function automatic corner_t corner();
    string name;
    if (!$value$plusargs("corner=%s", name)) return UNTIMED;
    case (name)
      "slow": return SLOW;
      "fast": return FAST;
      default: $fatal(1, "unknown corner %s", name);
    endcase
    return UNTIMED;
  endfunction

  // first time from now on that lies offset after an edge of a clock that
  // started at start
  function automatic realtime next_point(realtime start, realtime period, realtime offset);
    longint now;
    longint first;
    longint step;
    longint cycles;
    now = longint'($realtime / 1ps);
    first = longint'((start + offset) / 1ps);
    step = longint'(period / 1ps);
    if (now <= first) return first * 1ps;
    cycles = (now - first + step - 1) / step;
    return (first + cycles * step) * 1ps;
  endfunction

  task automatic wait_until(realtime point);
    if (point > $realtime) #(point - $realtime);
  endtask

endpackage
