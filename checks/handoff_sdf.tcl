# a level's timed instances, and the delays of every arc along the worst
# paths of some named ports and partition pins, on the hand-off netlist and
# parasitics timed as the SDF's writer times them
set design $::env(CHECK_DESIGN)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} {
  puts "ERROR: $design does not link from $::env(CHECK_NETLISTS)"
  exit 1
}
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# drivers and loads of the functional constraints, the test controls free
# and no on-chip variation
with_output_to_variable messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $messages
if {[regexp -line {STA-03\d\d|not found|^Error} $messages]} {
  puts "ERROR: [file tail $::env(CHECK_SDC)] names objects that $design does not have"
  exit 1
}
unset_case_analysis [get_ports {test_mode scan_en}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set handle [open $::env(CHECK_INSTANCES_OUT) w]
set count 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell ne "NULL" && [llength [$cell timing_arc_sets]] > 0} {
    puts $handle "[get_full_name $instance]\t[get_name [$instance cell]]"
    incr count
  }
}
close $handle
puts "sdf: $count instances with timing arcs"

# the least and most delay of a pin pair's arcs to each output edge, in ns
proc arc_delays {from to} {
  set delays {}
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      lassign [$edge arc_delays $arc] early late
      set key [$arc to_edge_name]
      foreach {side value} [list min [expr {$early * 1e9}] max [expr {$late * 1e9}]] {
        if {![dict exists $delays $key $side]} {
          dict set delays $key $side $value
        } elseif {$side eq "min"} {
          dict set delays $key $side [expr {min([dict get $delays $key $side], $value)}]
        } else {
          dict set delays $key $side [expr {max([dict get $delays $key $side], $value)}]
        }
      }
    }
  }
  return $delays
}

proc pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

set handle [open $::env(CHECK_ARCS_OUT) w]
puts $handle "point\tkind\tinstance\tfrom\tto\trise_min_ns\trise_max_ns\tfall_min_ns\tfall_max_ns"
foreach name $::env(CHECK_POINTS) {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set point $port
  } else {
    set through -through
    set point [get_pins $name]
  }
  set ends [find_timing_paths $through $point -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "ERROR: no timed path $through $name"
    exit 1
  }
  set pins [lreverse [[[lindex $ends 0] path] pins]]
  set written 0
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    set instance [pin_instance $from]
    if {$instance ne "" && $instance eq [pin_instance $to]} {
      set row [list cell $instance [get_name [$from port]] [get_name [$to port]]]
    } else {
      set row [list wire - [get_full_name $from] [get_full_name $to]]
    }
    set delays [arc_delays $from $to]
    if {![dict size $delays]} {
      puts "ERROR: no arc from [get_full_name $from] to [get_full_name $to]"
      exit 1
    }
    puts $handle [join [concat $name $row [lmap {edge side} {rise min rise max fall min fall max} {
      expr {[dict exists $delays $edge $side] ? [format %.6f [dict get $delays $edge $side]] : "-"}
    }]] \t]
    incr written
  }
  puts "sdf: $written arcs along the worst path $through $name"
}
close $handle
