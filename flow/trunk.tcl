# the tree builder takes a block's clock pin for a register and slows it down
# to meet the others, so the partitions leave the net while the tree is built
set partition_pins {}
foreach name $partitions {
  set iterm [[find_one $name] findITerm $partition_clock_pin]
  lappend partition_pins $iterm
  $iterm disconnect
}

# centre of the H: midway between the two columns of partition clock pins, on
# the band's centre line
set columns {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set columns [lsort -unique -real $columns]
if {[llength $columns] != 2} {
  puts "ERROR: the partitions' clock pins stand in [llength $columns] columns, not two"
  exit 1
}
set core [$block getCoreArea]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# root of the top's own registers at the centre
# the tree builder keeps it and runs the trunk to it from the west pin
set root [insert_buffer -buffer_cell $trunk_cell -net clk_core \
  -location [list $centre_x [expr {$centre_y - $trunk_root_offset}]] -buffer_name clock_top -net_name clock_top]
set_dont_touch $root
detailed_placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew
unset_dont_touch $root
set root_pin [get_pins [get_full_name $root]/A]

# centre buffer right ahead of the root
set centre [insert_buffer -buffer_cell $trunk_cell -load_pins $root_pin -location [list $centre_x $centre_y] \
  -buffer_name clock_centre -net_name clock_centre]
set centre_net [[[sta::sta_to_db_inst $centre] findITerm X] getNet]

# an arm on the centre line under each column drives the two partitions there
set master [$db findMaster $trunk_cell]
foreach column $columns side {west east} {
  set arm [odb::dbInst_create $block $master clock_arm_$side]
  $arm setLocation [um $column] [um $centre_y]
  $arm setPlacementStatus PLACED
  [$arm findITerm A] connect $centre_net
  set net [odb::dbNet_create $block clock_arm_${side}_out]
  $net setSigType CLOCK
  [$arm findITerm X] connect $net
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $column) < 1} {
      $iterm connect $net
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

proc mean_arrival {clock corner} {
  set means [lmap entry [clock_arrivals $clock $corner] {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

# the top's registers wait for the partitions' own trees: delay cells go in
# ahead of the root until the means at the slow corner meet
proc latency_gap {} {
  set inside 0.0
  foreach name $::partitions {
    set pin $name/$::partition_clock_pin
    lassign [pin_arrival $pin clk_core slow] early late
    set inside [expr {$inside + ($early + $late) / 2 + [block_latency slow [get_property [get_pins $pin] slew_max_rise]]}]
  }
  return [expr {$inside / [llength $::partitions] - [mean_arrival clk_core slow]}]
}

set gap [latency_gap]
set step $trunk_delay_step
set delays 0
while {$gap > $step / 2 && $delays < $trunk_delay_limit} {
  set delay [insert_buffer -buffer_cell $trunk_delay_cell -load_pins $root_pin \
    -location [list $centre_x [expr {$centre_y - $trunk_root_offset}]] -buffer_name clock_delay -net_name clock_delay]
  incr delays
  detailed_placement
  estimate_parasitics -placement
  set last $gap
  set gap [latency_gap]
  set step [expr {$last - $gap}]
}

# the last cell comes out again if it leaves the means further apart
if {$delays > 0 && abs($gap) > abs($last)} {
  remove_buffers $delay
  incr delays -1
  detailed_placement
  estimate_parasitics -placement
  set gap [latency_gap]
}
puts [format "trunk: %d delay cells ahead of the top's root, %.3f ns left between the means" $delays $gap]
if {abs($gap) > $step / 2} {
  puts "ERROR: the top's registers could not be brought to the partitions' latency"
  exit 1
}

# in shift the tester runs these clocks in phase with clk_core, and the
# crossings between them are then timed as one clock, so their trees wait for
# clk_core too, with delay cells behind their pins
foreach clock $phase_clocks {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set place [list [microns [$box xMin]] [microns [$box yMin]]]
  set gap [expr {[mean_arrival clk_core slow] - [mean_arrival $clock slow]}]
  set step $trunk_delay_step
  set delays 0
  while {$gap > $step / 2 && $delays < $trunk_delay_limit} {
    insert_buffer -buffer_cell $trunk_delay_cell -net [[$port getNet] getName] -location $place \
      -buffer_name clock_delay -net_name clock_delay
    incr delays
    detailed_placement
    estimate_parasitics -placement
    set last $gap
    set gap [expr {[mean_arrival clk_core slow] - [mean_arrival $clock slow]}]
    set step [expr {$last - $gap}]
  }
  puts [format "%s: %d delay cells behind its pin, %.3f ns left to clk_core" $clock $delays $gap]
  if {abs($gap) > $step / 2} {
    puts "ERROR: $clock could not be brought to the latency of clk_core"
    exit 1
  }
}

# repairs leave the trunk as it stands
set_dont_touch [get_cells {clock_top* clock_centre* clock_arm_* clock_delay*}]
