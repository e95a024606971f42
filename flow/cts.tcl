source $::env(FLOW_DIR)/load_corners.tcl

set report_dir $::env(REPORT_DIR)
set level $::env(LEVEL)
set failures {}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc find_one {pattern} {
  set cells [get_cells -quiet -hierarchical $pattern]
  if {[llength $cells] != 1} {
    puts "ERROR: $pattern matches [llength $cells] instances"
    exit 1
  }
  return [sta::sta_to_db_inst $cells]
}

# the strips kept the macros' neighbours together through placement, but the
# tree builder puts no buffer inside them, which left leaf wires of 300 um
# there, so they go before the tree
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# a buffer at each port that switches, kept through the repairs that follow
# buffer_ports leaves out the ports that case analysis holds, such as the
# gated scan outputs, so these get theirs by hand
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match $port_buffer_pattern [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
}
detailed_placement

estimate_parasitics -placement
set start [clock seconds]

if {$level eq "part"} {

  # root below the lowest macro's strip, on the column's centre line, fixed
  # on a row there so that legalizing cannot push it into the strip
  set box [[find_one $clock_root_macro] getBBox]
  set root_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root_y [expr {[microns [$box yMin]] - $macro_strip - $clock_root_gap}]
  set root [insert_buffer -buffer_cell $clock_root_cell -net clk_core -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name clock_root]
  set root_inst [sta::sta_to_db_inst $root]
  set root_width [[$root_inst getMaster] getWidth]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [um $root_y] && [$row_box yMax] > [um $root_y] && [$row_box xMin] <= [um $root_x] && [$row_box xMax] > [um $root_x]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + (([um $root_x] - $root_width / 2 - [$row_box xMin]) / $site) * $site}]
      $root_inst setOrient [$row getOrient]
      $root_inst setLocation $x [$row_box yMin]
    }
  }
  $root_inst setPlacementStatus FIRM
  set_dont_touch $root
  detailed_placement

  clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew
  unset_dont_touch $root
  set root_box [[sta::sta_to_db_inst $root] getBBox]
  puts [format "clock root %s at %.2f %.2f" [get_full_name $root] [microns [$root_box xMin]] [microns [$root_box yMin]]]

} else {
  source $::env(FLOW_DIR)/trunk.tcl
}
puts "clock tree: [expr {[clock seconds] - $start}] s"

# each macro's two clock pins on one leaf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm $macro_clock_pin] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm $macro_clock_pin] getNet]
  set other [$inst findITerm $macro_bist_clock_pin]
  if {[$other getNet] ne $leaf} {
    $other disconnect
    $other connect $leaf
    puts "[$inst getName]: $macro_bist_clock_pin moved to the leaf of $macro_clock_pin"
  }
}

# constraints again, port budgets now counting from the tree
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  puts "after the tree, [slack_line $corner]"
}

# setup, then hold at both corners
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
puts "repair: [expr {[clock seconds] - $start}] s"

# hold cells against all standard cells
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$hold_area > $hold_area_limit * $cell_area} {
  lappend failures [format "hold cells take %.1f%% of the cell area" [expr {100 * $hold_area / $cell_area}]]
}

# reports
estimate_parasitics -placement
set report [open $report_dir/cts_summary.txt w]
foreach corner $corners {
  puts $report [slack_line $corner]
}
puts $report [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    lassign [clock_figures [clock_arrivals $name $corner]] latest spread count
    puts $report [format "%s %s: %d registers, insertion %.3f ns, skew %.3f ns" $name $corner $count $latest $spread]
    if {$level eq "part" && $corner eq "slow"} {
      if {$latest > $clock_insertion_limit} {
        lappend failures [format "%s insertion %.3f ns over %.1f" $name $latest $clock_insertion_limit]
      }
      if {$spread > $clock_skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.1f" $name $spread $clock_skew_limit]
      }
    }
  }
}
if {$level eq "top"} {
  lassign [dict get [report_blocks $report clk_core] slow] latest spread
  if {$latest > $clock_insertion_limit} {
    lappend failures [format "clk_core insertion %.3f ns over %.1f" $latest $clock_insertion_limit]
  }
  if {$spread > $clock_skew_limit} {
    lappend failures [format "clk_core skew over the block %.3f ns over %.1f" $spread $clock_skew_limit]
  }
}
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/cts_hold.txt
report_cts -out_file $report_dir/cts_tree.txt
puts [exec cat $report_dir/cts_summary.txt]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
