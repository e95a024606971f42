  // the top's ports under their own names, and the design; each bench
  // drives every input

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        tck;
  logic        trst_n;
  logic        dump0_valid;
  logic [95:0] dump0_data;
  logic        dump0_ready;
  logic        dump1_valid;
  logic [95:0] dump1_data;
  logic        dump1_ready;
  logic        dump2_valid;
  logic [95:0] dump2_data;
  logic        dump2_ready;
  logic        dump3_valid;
  logic [95:0] dump3_data;
  logic        dump3_ready;
  logic        nco_valid;
  logic [47:0] nco_data;
  logic        nco_ready;
  logic        est_valid;
  logic [63:0] est_data;
  logic        est_ready;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  muang_mpc dut (.*);

  // the first release of the core reset, for the timing-check filter
  initial begin
    $timeformat(-12, 1, " ps", 0);
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    $display("note: rst_core_n first released at %t", $realtime);
  end
