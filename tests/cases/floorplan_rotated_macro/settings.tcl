set macro_column {u_mem/u_macro}
set macro_strip 20.0
set pin_groups {
  {0.30 0.70 {clk_core test_mode scan_*}}
}
set scan_chains 2
set scan_first_chain 0
