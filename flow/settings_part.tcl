set design mpc_part

# outline from cell area
set target_utilization 0.54
set aspect_ratio 1.5
# buffers and ties that placement adds
set placement_growth 1.06
set core_margin 4.8
set core_margin_rows 2
# release 1.1's outline, which the top's floorplan follows; release 2.2's
# cells would give one row more (1,047.1 um), and the partition is held at
# this size so that the top stays as it was planned
set held_outline {1590.0 1043.28}

# macro column from the north edge, pins facing south
# the strips are 60 um here: on the 1,039.5 um outline of release 1.1 the
# loop-filter memory's strip overflowed global routing at its west mouth
# (127% of what detailed routing can fill) with 50 um
set macro_strip 60.0
set macro_column {
  *u_loop_mem/u_macro
  *u_mp_state_mem/u_macro
  *u_shape_mem/u_macro
}

# pin groups on the south edge, by share of its length
# the outer groups end 20 um short of the mouths of the models' strips at the
# top: on the 1,590 um edge the models stand from 211 to 628 um and from 962
# to 1,379 um (the centre group 40 um from each), so the groups end at 12%
# and start at 88%
set pin_edge bottom
set pin_groups [list \
  [list 0.01 0.12 {dump_* nco_*}] \
  [list {*}$centre_pins {clk_core rst_core_n test_mode scan_* cfg_* mdl_* bist_*}] \
  [list 0.88 0.99 {est_*}]]

# scan
set scan_chains 6
set scan_first_chain 0
# the reset retiming flops stay out of the chains, so that shifting never drives the partition's resets
set scan_excluded {u_reset/*}
set scan_domains {clk_core}

# clock tree
# the root stands below the strip of the lowest macro, on the column's centre line
set clock_root_cell sg13g2_buf_16
set clock_root_macro {*u_shape_mem/u_macro}
set clock_root_gap 10.0
set clock_cluster_size 8
set clock_tree_skew 0.4
set clock_insertion_limit 2.7
set clock_skew_limit 0.6
set macro_clock_pin A_CLK
set macro_bist_clock_pin A_BIST_CLK

# port buffers
set port_buffer_cell sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*

# timing repair after the tree
# setup keeps some slack for the routes, and the SRAM inputs want 0.1 ns of hold
set setup_margin 0.5
set hold_margin 0.1
set hold_area_limit 0.10

# global route
# no capacity is held back, because every net of the macro channels leaves by
# their west mouths, which overflow with the usual shares of 0.65 on Metal2,
# 0.5 on Metal3 and 0.15 above, while detailed routing here takes seconds
set route_adjustments {}
set overflow_limit 0

# slew and capacitance kept this far under their limits on the routes, in percent
set limit_margin 20

# detailed route
set route_time_limit 3600

# antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
