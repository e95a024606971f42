set design muang_mpc

# outline, with margins on the site and row grids so that the partitions sit on
# the top's tracks and rows
set edge_margin_x 40.32
set edge_margin_y 45.36
set band_height 420.0
set core_margin 4.8
set partitions {u_part0 u_part1 u_part2 u_part3}
set partition_cell mpc_part

# models beside the centre pin group of the partition above or below
set model_gap 20.0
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
set scan_chains 4
set scan_first_chain 16
set scan_excluded {*u_ctrl/u_tap/*}
set scan_domains {clk_ring clk_core}
