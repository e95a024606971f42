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
# every module stays a level of its own, so cells count by unit
set_keep_hierarchy -all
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

report_cell_usage > $report_dir/unit_cells.txt
report_cell_usage -flat > $report_dir/unit_cells_flat.txt
