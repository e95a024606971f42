set top $::env(TOP)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $result_dir $report_dir

set_thread_count $::env(NUM_THREADS)

# slow corner first, so its units count
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_flatten_separator /

# registers keep their names for the scan and equivalence steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design

# instantiated clock gates and lockup latches stay as written
set kept {}
foreach ref {sg13g2_slgcp_1 sg13g2_dllrq_1} {
  set kept [concat $kept [get_cells -quiet -hierarchical -filter "ref_name == $ref"]]
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

# built for the functional mode, since scan comes after the floorplan
set MODE func
set ::env(MODE) func
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# without the rewrites that the equivalence check finds hardest, which left the
# partition's multiply-accumulates undecided after 1,500 s
synthesize -effort $::env(SYNTH_EFFORT) -provable

report_results > $report_dir/synth_results.txt
report_estimate > $report_dir/synth_estimate.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -group_path_count 10 > $report_dir/synth_paths.txt
write_netlist $result_dir/$top.v

# cell counts
set all 0
set area 0.0
set buffers 0
set macros 0
set boxes 0
foreach cell [get_cells *] {
  incr all
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[lsearch -exact $::env(BLACKBOXES) [get_property $cell ref_name]] >= 0} {
    incr boxes
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
  }
}
set registers [llength [all_registers -cells]]
set logic [expr {$all - $buffers - $macros - $boxes}]
set report [open $report_dir/cell_count.txt w]
puts $report "design      $top"
puts $report "all_cells   $all"
puts $report "logic_cells $logic"
puts $report "buffers     $buffers"
puts $report "registers   $registers"
puts $report "macros      $macros"
puts $report "blocks      $boxes"
puts $report "area_um2    [format %.0f $area]"
close $report
