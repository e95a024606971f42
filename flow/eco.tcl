set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set failures {}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# edits on the routed database, whose nets the router then updates
global_route -start_incremental
remove_fillers

# larger drivers on a path that the views time with room to spare but that
# the partition's budget does not allow
foreach {name cell} $eco_resize {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "no instance $name to resize"
    continue
  }
  $inst swapMaster [$db findMaster $cell]
}

# a delay cell in front of each pin whose hold the budget or the shift mode
# wants later than the flow left it
set delays 0
foreach pin $eco_hold_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name eco_hold -net_name eco_hold
  incr delays
}
puts "eco: [expr {[llength $eco_resize] / 2}] cells resized, $delays delay cells"

detailed_placement
check_placement -verbose
filler_placement $fill_cells
global_route -end_incremental

route_and_check $report_dir/eco

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
