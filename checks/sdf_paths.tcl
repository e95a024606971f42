set check_name sdf_paths
source [file join [file dirname [info script]] load_flat.tcl]

# the corner's own delays, as the SDF holds them
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# the slow corner is read at its latest arrivals and the fast one at its
# earliest, as the timed runs read the SDF
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(CHECK_REPORT) w]
set written 0

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc matching {objects pattern {keep 1}} {
  set found {}
  foreach object $objects {
    if {[string match $pattern [get_full_name $object]] == $keep} {
      lappend found $object
    }
  }
  return $found
}

# exactly one object, or the query fails
proc single {what objects} {
  if {[llength $objects] != 1} {
    result "query $what" 0 "[llength $objects] objects found, 1 expected: [lrange [names $objects] 0 3]"
    return ""
  }
  return [lindex $objects 0]
}

proc write_path {kind from to text} {
  puts $::report "path $kind | $::mode | $::corner | $::delay | $from | $to"
  puts $::report [string trim $text \n]
  puts $::report "end path"
  incr ::written
}

# latest or earliest arrival of one edge of clk_core at a clock pin
proc clock_path {kind pin edge} {
  if {[llength $pin] != 1} {
    result "path $kind" 0 "[llength $pin] clock pins found, 1 expected"
    return
  }
  with_output_to_variable text {
    report_path -$::delay -format full_clock_expanded -fields input_pins -digits 6 $pin $edge
  }
  write_path $kind clk_core "[get_full_name $pin] $edge" $text
}

# the worst path between two groups of pins, with its clock path
proc data_path {kind from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    result "path $kind" 0 "no start or no end found in $::mode mode"
    return
  }
  set options [list -path_delay $::delay -from $from -to $to]
  set ends [find_timing_paths {*}$options -group_path_count 1]
  if {[llength $ends] == 0} {
    result "path $kind" 0 "no timed path from [lindex [names $from] 0] to [lindex [names $to] 0] in $::mode mode"
    return
  }
  # the path is named from the clock pin that launches it
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  set from [lindex $pins [expr {[lsearch -exact $pins [$end startpoint]] + 1}]]
  set to [$end pin]
  with_output_to_variable text {
    report_checks -path_delay $::delay -from $from -to $to -format full_clock_expanded -fields input_pins -digits 6
  }
  write_path $kind [get_full_name $from] [get_full_name $to] $text
}

# fan-in and fan-out through every arc, since the test controls are constant
# outside shift and capture
proc trace {direction pin} {
  if {$direction eq "in"} {
    return [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]
  }
  return [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]
}
proc latches {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::lockup_cell} {
      lappend found $pin
    }
  }
  return $found
}

# registers and pins by query
set memories [get_cells -hierarchical -filter "is_memory == 1"]
set shape_memory [single "shape memory" [matching $memories u_part0/*shape_mem/u_macro]]
set state_memory [single "state memory" [matching $memories u_part0/*mp_state_mem/u_macro]]
set model_memory [single "model memory" [matching $memories *u_model0/u_macro]]

set clock_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
set data_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered -cells] -filter "name == D"]
set part_clock_pins [matching $clock_pins u_part0/*]
set top_data_pins [matching $data_pins u_part* 0]

# chain 0 of the first partition where it leaves and enters the partition
set scan_out_pin [get_pins {u_part0/scan_out[0]}]
set scan_in_pin [get_pins {u_part0/scan_in[0]}]
set out_latch [single "latch before scan_out" [latches [trace in $scan_out_pin]]]
set in_latch [single "latch before scan_in" [latches [trace in $scan_in_pin]]]
set out_latch_data ""
set last_register ""
if {$out_latch ne ""} {
  set out_latch_data [get_pins -of_objects [get_cells -of_objects $out_latch] -filter "name == D"]
  set last_register [single "last register" [trace in $out_latch_data]]
}
set first_register [single "first register" [trace out $scan_in_pin]]
set scan_out_port [single "scan output port" [matching [trace out $scan_out_pin] scan_out*]]

# clock insertion in every mode
foreach {name memory} [list "shape memory" $shape_memory "state memory" $state_memory] {
  if {$memory ne ""} {
    clock_path "clock to $name" [get_pins -of_objects $memory -filter "name == A_CLK"] rise
  }
}
if {$out_latch ne ""} {
  clock_path "clock to lockup latch, opening" $out_latch fall
  clock_path "clock to lockup latch, closing" $out_latch rise
}

switch $mode {
  func {
    data_path "worst register path" $clock_pins $data_pins
    data_path "partition to top" $part_clock_pins $top_data_pins
  }
  capture {
    data_path "worst register path" $clock_pins $data_pins
  }
  shift {
    data_path "last register to lockup latch" $last_register $out_latch_data
    data_path "lockup latch to scan_out" $out_latch $scan_out_port
    data_path "top lockup latch to partition" $in_latch $first_register
  }
  bist {
    foreach memory [list $shape_memory $model_memory] {
      if {$memory eq ""} {
        continue
      }
      set collar [file dirname [get_full_name $memory]]/u_collar/dout_q*
      clock_path "clock to BIST clock" [get_pins -of_objects $memory -filter "name == A_BIST_CLK"] rise
      data_path "BIST read" [get_pins -of_objects $memory -filter "name == A_CLK"] [matching $data_pins $collar]
    }
  }
}

close $report
result paths [expr {$written > 0}] "$written paths of $mode mode at the $corner corner written to $::env(CHECK_REPORT)"
finish "sdf paths $mode $corner"
