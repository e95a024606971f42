set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set level $::env(LEVEL)
set output $::env(STAGE_OUTPUT)
set stem [file rootname $output]
set failures {}

# database, DEF and netlist before extraction, which drops the router's patches
write_db $output
write_def $stem.def
write_verilog -remove_cells $fill_cells $stem.v

drt::check_drc -output_file $report_dir/final_drc.rpt
set markers [regexp -all -line {^violation type} [exec cat $report_dir/final_drc.rpt]]
set antennas [check_antennas -report_file $report_dir/final_antennas.txt]

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report [open $report_dir/final_summary.txt w]
foreach corner $corners {
  puts $report [slack_line $corner]
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    puts "WARNING: timing missed at the $corner corner"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    lassign [clock_figures [clock_arrivals $name $corner]] latest spread count
    puts $report [format "%s %s: %d registers, insertion %.3f ns, skew %.3f ns" $name $corner $count $latest $spread]
  }
}
if {$level eq "top"} {
  report_blocks $report clk_core
}

set cell_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d, %.0f um2, fill %.0f um2" $cells $cell_area $fill_area]
puts $report "router check markers $markers"
puts $report "antenna nets $antennas"
close $report

foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/final_paths_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 3 > $report_dir/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
puts [exec cat $report_dir/final_summary.txt]

if {$markers > 0} {
  lappend failures "the router's check found $markers markers"
}
if {$antennas > 0} {
  lappend failures "$antennas nets break the antenna rules"
}
foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
