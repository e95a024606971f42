# mode: func, shift, capture or bist; flow is the implementation's own mode
# flow times the functional paths at full speed and leaves scan_en free, so that shift paths get hold repair
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

source /opt/signoff/sdc.tcl

# clocks
set core_period 8.695
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# correlator interface, west edge
set core_outside [at_mean_arrival clk_core]
set west_inputs [get_ports {dump*_valid dump*_data[*] nco_ready}]
set west_outputs [get_ports {dump*_ready nco_valid nco_data[*]}]
set_input_delay {*}$core_outside -max 3.9 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 3.9 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# navigation processor interface, east edge
set east_inputs [get_ports {est_ready}]
set east_outputs [get_ports {est_valid est_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 4.3 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# register ring, north edge
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# test access port, north edge
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# scan ports, south edge: 16 ns in shift, the west-edge budget otherwise
# the flow takes the west-edge budget too, because sign-off times the scan
# inputs into the scan data pins at speed in func, capture and bist, and with
# 1.0 ns the flow left buf_1 drivers on a long scan_in[0] net that missed
# there by 0.116 ns
set scan_budget 3.9
if {$mode eq "shift"} {
  set scan_budget 16.0
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# scan outputs outside shift
# each chain ends in a latch open in the low phase; the tester strobes scan_out only in shift cycles, so an at-speed capture cycle never reads it
if {$mode eq "capture"} {
  set_false_path -to [get_ports {scan_out[*]}]
}
# with test_mode at 0 every scan output is held at 0 by its gate inside the partition, which the partition's timing view cannot show
if {$mode ni {shift capture}} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# partition budgets
# the register access drives cfg_valid, cfg_write, cfg_addr and cfg_wdata to all four partitions, and the top's repair otherwise spends the partitions' slack on those long nets; the flow holds them to the partition's budget less 0.6 ns (0.3 ns of the budgets' margin and 0.3 ns for the top's registers clocked later than the partitions'), and sign-off times the whole path
if {$mode eq "flow"} {
  set_max_delay 3.6 -ignore_clock_latency -to [get_pins {u_part*/cfg_valid u_part*/cfg_write u_part*/cfg_addr[*]}]
  set_max_delay 5.9 -ignore_clock_latency -to [get_pins {u_part*/cfg_wdata[*]}]
}

# crossings between clocks
# every crossing is a synchronizer or a handshake whose data is held for several cycles; the bound keeps the held data ahead of the synchronized strobe
set crossing_bound 8.0
set pairs {{clk_core clk_ring} {clk_ring clk_core} {clk_core tck} {tck clk_core} {clk_ring tck} {tck clk_ring}}
foreach pair $pairs {
  lassign $pair from to
  # in shift the tester runs clk_core and clk_ring in phase at 25 MHz, and the chains cross between them behind lockup latches, so they are timed as one clock
  if {$mode eq "shift" && $from ne "tck" && $to ne "tck"} {
    continue
  }
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # the hold check of a crossing is meaningless between unrelated clocks; the maximum delay above keeps the bound
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# asynchronous reset inputs
# rst_core_n and rst_ring_n pass synchronizers; trst_n clears the TAP directly, and tms is held high while it rises, so the TAP stays in Test-Logic-Reset whichever edge sees the release
# in shift the tester drives rst_core_n as a timed input that reaches every core flop
# in capture the tester holds rst_core_n high, because reset patterns are applied at shift speed
set async_resets [get_ports {rst_ring_n trst_n}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
} elseif {$mode eq "capture"} {
  set_case_analysis 1 [get_ports rst_core_n]
} elseif {$mode eq "flow"} {
  # the shift mode's timed reset gets its hold repair in the flow; the flow's
  # two corners put the mean clock arrival up to 0.13 ns later than the fast
  # corner alone does, so the minimum is taken that much earlier
  set_input_delay {*}$core_outside -max 1.0 [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min -0.15 [get_ports rst_core_n]
} else {
  set async_resets [get_ports {rst_core_n rst_ring_n trst_n}]
  set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
}
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets
# no hold relation exists to an asynchronous source; the maximum delay above keeps the bound
set_false_path -hold -from $async_resets
