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

# data ports: the top's flop and its wire take 5.0 ns of the cycle
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {rst_core_n dump_valid dump_data[*] nco_ready est_ready mdl_slot mdl_rsp_valid mdl_rsp_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] bist_en bist_men bist_wen bist_ren bist_addr[*] bist_inv bist_bg[*] bist_clear bist_sig_sel[*]}]
set data_outputs [get_ports {dump_ready nco_valid nco_data[*] est_valid est_data[*] mdl_req_valid mdl_req_data[*] cfg_done cfg_rdata[*] bist_pass[*] bist_sig[*] bist_idle}]
set_input_delay {*}$outside -max 5.0 $data_inputs
set_input_delay {*}$outside -min 0.2 $data_inputs
set_output_delay {*}$outside -max 5.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan ports: the block's 16 ns budget in shift plus the top's wire
set scan_budget 3.0
if {$mode eq "shift"} {
  set scan_budget 18.0
} elseif {$mode ni {func bist capture}} {
  set scan_budget 1.0
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan outputs in capture
# the chain ends in a latch open in the low phase; the tester strobes scan_out only in shift cycles, so an at-speed capture cycle never reads it
if {$mode eq "capture"} {
  set_false_path -to [get_ports {scan_out[*]}]
}
