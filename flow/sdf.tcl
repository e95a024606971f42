source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
set key [string toupper $corner]
set output $::env(SDF_OUTPUT)
file mkdir [file dirname $output]

# cells, every macro of the level, and the partition's netlist at the top
foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
if {$::env(LEVEL) eq "top"} {
  read_verilog $::env(SDF_PART_NETLIST)
}
if {![link_design -no_black_boxes $design]} {
  puts "sdf: $design does not link"
  exit 1
}

# sign-off's extraction of each level, the partition's under each instance
read_spef $::env(SDF_SPEF)
if {$::env(LEVEL) eq "top"} {
  foreach name $partitions {
    read_spef -path $name $::env(SDF_PART_SPEF)
  }
}

# loads and drivers of the ports from the functional constraints; the test
# controls are left free, so that every arc of every mode gets its delay
set clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

# the delays of the corner itself, without the on-chip variation margins
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_sdf -divider / -digits 4 -compute_unused_arcs $output.raw
puts "sdf: $output.raw written for $design at the $corner corner"

# instances with timing arcs and every driven connection, for the
# annotation check; fill, decap, antenna and tie cells have no arcs
set handle [open $::env(SDF_LIST) w]
set timed 0
set untimed {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  set arcs [expr {$cell ne "NULL" && [llength [$cell timing_arc_sets]] > 0}]
  if {$arcs} {
    puts $handle "instance [get_full_name $instance] [get_name [$instance cell]]"
    incr timed
  } else {
    dict incr untimed [get_name [$instance cell]]
  }
}
set connections [dict create]
foreach net [get_nets -hierarchical *] {
  set drivers {}
  set loads {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_top_level_port] || [$pin is_leaf]} {
      if {[$pin is_driver]} {
        lappend drivers [get_full_name $pin]
      } elseif {[$pin is_load]} {
        lappend loads [get_full_name $pin]
      }
    }
  }
  $iterator finish
  foreach driver $drivers {
    foreach load $loads {
      dict set connections "$driver $load" 1
    }
  }
}
foreach connection [dict keys $connections] {
  puts $handle "connection $connection"
}
set connections [dict size $connections]
# scan inputs that a lockup latch drives, through buffers at most; in a run
# with scan_en low they are deselected and change at any phase of the
# register's clock
proc latch_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set iterator [$net connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_driver]} {
      set driver $other
    }
  }
  $iterator finish
  if {$driver eq ""} {
    return ""
  }
  set cell [[$driver instance] liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  if {[$cell is_buffer]} {
    return [latch_driver [[$driver instance] find_pin A]]
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Latch D to Q"} {
      return [get_full_name [$driver instance]]
    }
  }
  return ""
}
set fed 0
foreach pin [get_pins -quiet -hierarchical */SCD] {
  set latch [latch_driver $pin]
  if {$latch ne ""} {
    puts $handle "scan_input [get_full_name [$pin instance]] $latch"
    incr fed
  }
}
close $handle
puts "sdf: $fed scan inputs driven by lockup latches"
puts "sdf: $timed timed instances and $connections connections listed; without arcs: $untimed"
