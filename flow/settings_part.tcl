set design mpc_part

# outline from cell area
set target_utilization 0.54
set aspect_ratio 1.5
# buffers and ties that placement adds
set placement_growth 1.06
set core_margin 4.8
set core_margin_rows 2

# macro column from the north edge, pins facing south
set macro_column {
  *u_loop_mem/u_macro
  *u_mp_state_mem/u_macro
  *u_shape_mem/u_macro
}

# pin groups on the south edge, by share of its length
set pin_edge bottom
set pin_groups [list \
  [list 0.02 [expr {[lindex $centre_pins 0] - 0.03}] {dump_* nco_*}] \
  [list {*}$centre_pins {clk_core rst_core_n test_mode scan_* cfg_* mdl_* bist_*}] \
  [list [expr {[lindex $centre_pins 1] + 0.03}] 0.98 {est_*}]]

# scan
set scan_chains 4
set scan_first_chain 0
# the reset retiming flops stay out of the chains, so that shifting never drives the partition's resets
set scan_excluded {u_reset/*}
set scan_domains {clk_core}
