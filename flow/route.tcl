set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set failures {}

# a route that has not closed within the limit stops with its violations left
lassign [route_and_check $report_dir/route] violations antennas opens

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
