set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set level $::env(LEVEL)
set failures {}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# the block's abstract carries no antenna values, so a net that crosses its
# edge can break the rule in the GDS while check_antennas passes
# a diode goes beside each of its inputs and beside each gate that it drives
proc add_diode {net x y} {
  set name "block_antenna_$::diode_count"
  incr ::diode_count
  set inst [odb::dbInst_create $::block $::antenna_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $::antenna_pin] connect $net
}

if {$level eq "top"} {
  set antenna_master [$db findMaster $antenna_cell]
  set diode_count 0
  foreach name $partitions {
    set part [sta::sta_to_db_inst [get_cells $name]]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [microns [$box xMin]] [microns [$box yMin]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]} {
            set box [$gate getBBox]
            add_diode $net [microns [$box xMax]] [microns [$box yMin]]
          }
        }
      }
    }
  }
  puts "block antennas: $diode_count diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

# capacity held back for detailed routing
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set start [clock seconds]
set route_log ""
set routed [catch {
  with_output_to_variable route_log {
    global_route -congestion_report_file $report_dir/congestion.rpt -verbose
  }
} message]
puts $route_log
puts "global route: [expr {[clock seconds] - $start}] s"
if {$routed != 0} {
  puts "ERROR: global route stopped ($message), see $report_dir/congestion.rpt"
  exit 1
}

# a route that ends over capacity does not go on to detailed routing
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> edges overflow
if {$overflow > $overflow_limit} {
  lappend failures "global route ends with an overflow of $overflow tracks, see $report_dir/congestion.rpt"
}
if {[string match *GRT-9013* $route_log]} {
  lappend failures "global route had to leave the tracks on the upper layers"
}

estimate_parasitics -global_routing
foreach corner $corners {
  puts "after global route, [slack_line $corner]"
}

# limits on the routes, where long nets first show, and timing where a
# corner misses
set missed 0
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    set missed 1
  }
}
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
if {$missed} {
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  puts "after repair on the routes, [slack_line $corner]"
}

# antennas of the global routes
set start [clock seconds]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $report_dir/groute_antennas.txt]
puts "antenna repair: [expr {[clock seconds] - $start}] s, $antennas left"

# fill before detailed routing, plain cells only
filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $report_dir/groute_summary.txt w]
puts $report "overflow $overflow tracks"
puts $report [string trim [lindex [regexp -inline -line {^Total .*$} $route_log] 0]]
foreach corner $corners {
  puts $report [slack_line $corner]
}
puts $report "antenna nets left $antennas"
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/groute_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/groute_hold.txt

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
