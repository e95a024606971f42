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

set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route: [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} {
  lappend failures "detailed routing left $violations violations, see $report_dir/eco_drc.rpt"
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
if {$antennas > 0} {
  lappend failures "$antennas nets break the antenna rules"
}
set opens [check_wiring]
if {$opens > 0} {
  lappend failures "$opens wiring faults"
}
if {![design_is_routed -verbose]} {
  lappend failures "nets are left unrouted"
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
