# a routed level timed as the flow's finish stage times it: both corners in one
# session, the flow's own mode, and the SDC read before the parasitics, so that
# the port budgets take the same reference register as in the flow
set level $::env(LEVEL)
set run $::env(RUN)

# libraries and views by corner, as the flow's stages read them
if {$level eq "part"} {
  set design mpc_part
} else {
  set design muang_mpc
}
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key) $::env(BLOCK_LIBS_$key)] {
    read_liberty -corner $corner $lib
  }
}

# netlist, constraints, then the flow's extraction
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $run/$level/final.v
link_design $design
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(MODE) flow
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $run/$level/final.spef
read_spef -corner fast $run/$level/final.spef
foreach corner {slow fast} {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# paths of release 2.0's sign-off correlation: corner, side, from, to
set paths(part) {
  slow max {} {u_back/u_post/u_cordic/x_q[17]$_DFF_PN0_/D}
  slow max {} {u_back/u_fit_select/s2_y_re_q[30]$_DFF_PN0_/D}
  slow max {} {u_back/u_loop_filter/product_q[29]$_DFF_PN0_/D}
  slow max {} {u_back/u_loop_filter/product_q[30]$_DFF_PN0_/D}
  slow max {} {u_regs/data_q[14]$_DFFE_PN0P_/D}
  slow max {scan_in[3]} {bist_sig_q[27]$_DFF_PN0_/SCD}
  slow max {scan_in[0]} {u_front/u_fifo/beat_q[16]$_DFF_PN0_/SCD}
  slow max {} {scan_out[0]}
  fast min {} {u_front/u_shape_reader/u_shape_mem/u_macro/A_DIN[48]}
  fast min {} {u_back/g_context[1].channel_q[2]$_DFF_PN0_/SCD}
}
set paths(top) {
  slow max {scan_in[21]} {u_ctrl/u_ring_node/addr_q[9]$_DFFE_PP_/SCD}
  slow max {scan_in[0]} {u_dump_slice2/spare_data_q[84]$_DFFE_PP0P_/SCD}
  slow max {scan_in[22]} {u_ctrl/u_ring_node/data_q[26]$_DFFE_PP_/SCD}
  slow max {scan_in[4]} {u_nco_merge/u_merge/out_data_q[29]$_DFFE_PP0P_/SCD}
  slow max {scan_in[23]} {u_ctrl/u_ring_node/data_q[36]$_DFFE_PP_/SCD}
  slow max {dump2_valid} {u_dump_slice2/spare_data_q[35]$_DFFE_PP0P_/D}
  slow max {dump2_valid} {u_dump_slice2/spare_data_q[75]$_DFFE_PP0P_/D}
  slow max {dump2_valid} {u_dump_slice2/spare_data_q[53]$_DFFE_PP0P_/D}
  slow max {dump2_valid} {u_dump_slice2/spare_data_q[27]$_DFFE_PP0P_/D}
  slow max {} {u_model_lookup/u_interp/delay_q4[11]$_DFF_PP0_/D}
  slow max {} {u_part3/cfg_valid}
  slow max {} {scan_out[8]}
  fast min {} {u_ctrl/u_ring_node/in_data_q[15]$_DFF_PP0_/D}
  fast min {u_ctrl/u_ring_node/data_q[39]$_DFFE_PP_/CLK} {u_ctrl/u_reg_access/wdata_q[39]$_DFFE_PP0P_/D}
}

# one line a path, and the full reports beside
proc pins {name} {
  set found [get_ports -quiet $name]
  if {[llength $found] == 0} {
    set found [get_pins -quiet $name]
  }
  if {[llength $found] == 0} {
    error "$name matches no port or pin"
  }
  return $found
}
set report $::env(OUT)
close [open $report w]
foreach {corner side from to} $paths($level) {
  set options [list -scenes $corner -path_delay $side -to [pins $to]]
  if {$from ne ""} {
    lappend options -from [pins $from]
  }
  set found [find_timing_paths {*}$options]
  if {[llength $found] == 0} {
    puts [format "%s %s %s -> %s: not timed" $corner $side [expr {$from eq "" ? "*" : $from}] $to]
    continue
  }
  set path [lindex $found 0]
  puts [format "%s %s %s -> %s: %.3f ns" $corner $side [get_full_name [get_property $path startpoint]] $to [get_property $path slack]]
  report_checks {*}$options -digits 3 >> $report
}
