source $::env(FLOW_DIR)/load.tcl

set report_dir $::env(REPORT_DIR)
set failures {}

set_timing_derate -early [expr {1 - $timing_derate}]
set_timing_derate -late [expr {1 + $timing_derate}]
set_routing_layers -signal [join $signal_layers -]

# placement
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/spares.tcl
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

# timing at the slow corner, clocks ideal until the tree is built
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.txt
set worst [worst_slack -max]
set total [total_negative_slack -max]
with_output_to_variable area_line {
  report_design_area
}
puts $area_line
set report [open $report_dir/place_summary.txt w]
puts $report [format "worst setup slack %.3f ns" $worst]
puts $report [format "total negative slack %.3f ns" $total]
puts $report [string trim $area_line]
with_output_to_variable groups {
  report_checks -path_delay max -group_path_count 1 -format end
}
puts $report [string trim $groups]
puts $report "instances [llength [$block getInsts]]"

# standard cells against the core that macros leave free
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area - double($width) * $height}]
    }
  } else {
    set std_area [expr {$std_area + double([$box dx]) * [$box dy]}]
  }
}
puts $report [format "standard cells %.0f um2, %.1f%% of the free core" [expr {$std_area / $dbu / $dbu}] [expr {100 * $std_area / $free_area}]]
close $report

# unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts $unconstrained
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints"
}

# macros inside the die, apart, and fixed
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "macro [$inst getName] leaves the die"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on a supply net, and every supply net on the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
