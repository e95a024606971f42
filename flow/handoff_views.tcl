set stem $::env(HANDOFF_STEM)
set corner $::env(CORNER)

# the views are timed from the block's own pins, without the outside driver
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set views_sdc $::env(VIEWS_SDC)
set target [open $views_sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
set ::env(SDC_FILE) $views_sdc

# one corner per session: with several loaded, the fast view takes the slow
# clock-to-output
source $::env(FLOW_DIR)/load.tcl

set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]

# the routed block on its own tree, with sign-off's parasitics of the corner
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts "views: $corner corner timed with [file tail $::env(HANDOFF_SPEF)]"

write_timing_model -library_name ${design}_$corner -cell_name $design ${stem}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
