set design muang_mpc

# outline, with margins on the site and row grids so that the partitions sit on
# the top's tracks and rows
set edge_margin_x 40.32
set edge_margin_y 45.36
set band_height 504.0
set core_margin 4.8
set partitions {u_part0 u_part1 u_part2 u_part3}
set partition_cell mpc_part

# models beside the centre pin group of the partition above or below
set model_gap 40.0
# a routing channel along the partition's edge, outside each model's strip, so
# that the strip's wires leave along it and not only round the macro's ends
set model_channel 40.0
# the model strips are taller than the partition's, since each holds two gated
# clock branches for its read-data registers besides its drivers, and at 50 um
# the horizontal tracks past the east end of the centre models overflowed
set macro_strip 56.0
set models {
  {*u_model0/u_macro u_part0 west}
  {*u_model2/u_macro u_part2 east}
  {*u_model1/u_macro u_part1 west}
  {*u_model3/u_macro u_part3 east}
}

# block pins by edge, the north and south ones at the channels
set pin_groups {
  {left {dump* nco_* clk_core rst_core_n}}
  {right {est_*}}
  {top {ring_* tms tdi tdo tck trst_n clk_ring rst_ring_n}}
  {bottom {scan_* test_mode}}
}
set channel_pin_width 60.0

# scan
# each of the 24 chains is a segment of the top's flops in front of one
# partition chain, six a partition in port order, so that every chain of the
# block has about the same length
set scan_chains 24
set scan_first_chain 0
set scan_partition_chains 6
# each scan input feeds a flop of the top directly; its hold at the fast corner
# counts from the mean clock arrival of the one corner, which the flow's two
# corners put 0.13 ns later, so a delay cell keeps it (run r7: -0.029 ns)
set scan_input_delay_cell sg13g2_dlygate4sd3_1
set scan_input_clock clk_core
set scan_excluded {*u_ctrl/u_tap/*}
# ring flops share the last segments, 21 to 23, because the testbench shifts
# chains 0 to 19 with clk_core alone; in a segment they come first, and the
# scan input reaches them without the delay cell, within the 8 ns bound of
# the crossings
set scan_domains {clk_ring clk_core}
set scan_last_domains {clk_ring}

# power grid
# the models' Metal5 straps at twice the partitions' pitch, which leaves more of
# Metal5 over them to the band's east-west buses
set macro_strap_pitch 40.0

# clock tree
# clk_core runs from the west pin to the centre of an H whose arms feed the
# partitions, and the top's own registers hang on the centre behind delay cells
set trunk_cell sg13g2_buf_16
set trunk_root_offset 20.0
set trunk_delay_cell sg13g2_buf_2
set trunk_delay_step 0.1
set trunk_delay_limit 30
set phase_clocks {clk_ring}
set partition_clock_pin clk_core
set clock_cluster_size 8
set clock_tree_skew 0.4
set clock_insertion_limit 5.1
set clock_skew_limit 0.8
set macro_clock_pin A_CLK
set macro_bist_clock_pin A_BIST_CLK

# port buffers
set port_buffer_cell sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*

# timing repair after the tree
# setup keeps some slack for the routes, and the SRAM inputs want 0.1 ns of hold
set setup_margin 0.2
set hold_margin 0.2
set hold_area_limit 0.10

# global route
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}
# single tracks over at the model macros' corners, which the detailed router clears
set overflow_limit 12

# ECO on the routed top
# the path from u_part2's est_valid to the estimate merge took 5.358 ns of its
# 5.0 ns budget in run release22, through a buf_2 on 259 fF and a nand2_1 on
# 93 fF; est_ready and cfg_valid of u_part1 and u_part3 arrived up to 0.014 ns
# before their hold budgets at the fast corner, and scan_in[21] to scan_in[23]
# reached the ring node's first registers up to 0.027 ns early in shift there,
# crossings whose hold the flow's own mode does not time
set eco_resize {
  rebuffer4201 sg13g2_buf_8
  _13486_ sg13g2_nand2_2
  _13487_ sg13g2_inv_2
  rebuffer2807 sg13g2_buf_2
  rebuffer2808 sg13g2_buf_2
  rebuffer2877 sg13g2_buf_2
}
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_pins {
  u_part1/est_ready
  u_part3/est_ready
  u_part1/cfg_valid
  u_part3/cfg_valid
  u_ctrl/u_ring_node/data_q[60]$_DFFE_PP_/SCD
  u_ctrl/u_ring_node/data_q[30]$_DFFE_PP_/SCD
  u_ctrl/u_ring_node/data_q[63]$_DFFE_PP_/SCD
}

# slew and capacitance kept this far under their limits on the routes, in percent
set limit_margin 20

# detailed route
set route_time_limit 3600

# antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
