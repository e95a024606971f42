set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set failures {}

# a route that has not closed within the limit stops with its violations left
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} {
  lappend failures "detailed routing left $violations violations, see $report_dir/route_drc.rpt"
}

set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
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

set report [open $report_dir/route_summary.txt w]
puts $report "router violations $violations"
puts $report "antenna nets $antennas"
puts $report "wiring faults $opens"
close $report
report_wire_length -summary > $report_dir/route_wire_length.txt

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
