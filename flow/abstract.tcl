set output $::env(STAGE_OUTPUT)
set corner $::env(CORNER)
file mkdir [file dirname $output]

# the views are timed from the block's own pins, without the outside driver
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set views_sdc [file dirname $output]/views.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set views_sdc $::env(VIEWS_SDC)
}
set target [open $views_sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
set ::env(SDC_FILE) $views_sdc

source $::env(FLOW_DIR)/load.tcl

set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]

# a routed block is timed on its own tree and extracted wires, its port
# budgets counting from that tree
if {[design_is_routed]} {
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set rules $platform_dir/rcx_patterns.rules
  if {[info exists ::env(EXTRACTION_RULES)]} {
    set rules $::env(EXTRACTION_RULES)
  }
  extract_parasitics -ext_model_file $rules -for_timing
} else {
  estimate_parasitics -placement
}

# one corner per session, or the fast view takes the slow clock-to-output
write_timing_model -library_name ${design}_$corner -cell_name $design ${output}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output.lef
}
