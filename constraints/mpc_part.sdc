# mode: func, shift, capture or bist; flow and abstract are the implementation's own modes
# flow times the functional paths at full speed and leaves scan_en free, so that shift paths get hold repair
# abstract leaves both test controls free, so that the partition's timing views hold the arcs of every mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

source /opt/signoff/sdc.tcl

# clock
set core_period 8.695
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test controls by mode
# test_mode is static on the tester; scan_en is free only in shift
switch -- $mode {
  func -
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  abstract {
  }
  default {
    set_case_analysis 0 [get_ports test_mode]
    # flow mode only: scan_en changes only in shift, at 40 ns, where the shift mode times it; its hold paths stay timed here
    set_false_path -setup -from [get_ports scan_en]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads: flops of the top on the other side of the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets: the top's share of the cycle after the partition's mean clock
# arrival, from the top's flat timing; hold budgets are the top's earliest
set outside [at_mean_arrival clk_core]

# reset
# in shift the tester drives rst_core_n as a timed input, which reaches the partitions in the second half of the cycle
set reset_budget 4.2
if {$mode eq "shift"} {
  set reset_budget 21.8
}
set_input_delay {*}$outside -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.2 [get_ports rst_core_n]

# dump stream and nco words
set_input_delay {*}$outside -max 3.0 [get_ports {dump_valid dump_data[*]}]
set_input_delay {*}$outside -min 0.05 [get_ports {dump_valid dump_data[*]}]
set_output_delay {*}$outside -max 5.9 [get_ports dump_ready]
set_output_delay {*}$outside -min 0.0 [get_ports dump_ready]
set_input_delay {*}$outside -max 3.0 [get_ports nco_ready]
set_input_delay {*}$outside -min 0.1 [get_ports nco_ready]
set_output_delay {*}$outside -max 5.8 [get_ports {nco_valid nco_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {nco_valid nco_data[*]}]

# estimates
set_input_delay {*}$outside -max 3.0 [get_ports est_ready]
set_input_delay {*}$outside -min 0.15 [get_ports est_ready]
set_output_delay {*}$outside -max 5.0 [get_ports {est_valid est_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {est_valid est_data[*]}]

# model lookup
set_input_delay {*}$outside -max 4.3 [get_ports {mdl_slot mdl_rsp_valid mdl_rsp_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {mdl_slot mdl_rsp_valid mdl_rsp_data[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {mdl_req_valid mdl_req_data[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {mdl_req_valid mdl_req_data[*]}]

# register access
# one register of the top drives cfg_wdata to all four partitions, so it has a budget of its own
set_input_delay {*}$outside -max 4.2 [get_ports {cfg_valid cfg_write cfg_addr[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {cfg_valid cfg_write cfg_addr[*]}]
set_input_delay {*}$outside -max 6.5 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {cfg_wdata[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_done cfg_rdata[*]}]

# bist
# bist_pass also goes to the tap, whose crossing the top bounds at 8 ns whatever the period, so in shift that bound sets its budget
set bist_pass_budget 4.9
if {$mode eq "shift"} {
  set bist_pass_budget 36.2
}
set_input_delay {*}$outside -max 3.8 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_inv bist_bg[*] bist_clear bist_sig_sel[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_inv bist_bg[*] bist_clear bist_sig_sel[*]}]
set_output_delay {*}$outside -max 4.9 [get_ports {bist_sig[*] bist_idle}]
set_output_delay {*}$outside -max $bist_pass_budget [get_ports {bist_pass[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_pass[*] bist_sig[*] bist_idle}]

# scan ports
# in shift the scan inputs come from the top's lockup latches, open from the half cycle, and scan_en reaches every partition flop late in the cycle
# the flow times the at-speed capture, where a scan input still comes from a latch open in the low phase
set scan_in_budget 3.0
set scan_en_budget 3.0
set scan_out_budget 3.0
if {$mode eq "shift"} {
  set scan_in_budget 23.0
  set scan_en_budget 26.4
  set scan_out_budget 18.9
} elseif {$mode eq "capture"} {
  set scan_in_budget 7.3
} elseif {$mode ni {func bist}} {
  set scan_in_budget 7.3
  set scan_en_budget 1.0
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $scan_en_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan outputs in capture
# the chain ends in a latch open in the low phase; the tester strobes scan_out only in shift cycles, so an at-speed capture cycle never reads it
if {$mode eq "capture"} {
  set_false_path -to [get_ports {scan_out[*]}]
}
