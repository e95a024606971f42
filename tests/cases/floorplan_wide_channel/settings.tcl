set models {}
set band_height 37.8
set pin_groups {
  {left {clk_core}}
}
set scan_chains 0
