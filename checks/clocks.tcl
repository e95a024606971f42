set check_name clocks
source [file join [file dirname [info script]] load_flat.tcl]

# limits of the partition and of the top, from the flow's settings of each level
proc level_limits {level} {
  set reader [interp create]
  $reader eval [list array set ::env [array get ::env]]
  $reader eval [list set ::env(LEVEL) $level]
  $reader eval [list source $::env(FLOW_DIR)/settings.tcl]
  if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    $reader eval [list source $::env(CHECK_SETTINGS)]
  }
  set limits [list [$reader eval {set clock_insertion_limit}] [$reader eval {set clock_skew_limit}]]
  interp delete $reader
  return $limits
}
lassign [level_limits part] part_insertion_limit part_skew_limit
lassign [level_limits top] top_insertion_limit top_skew_limit

# early and late arrival of a clock's rising edge at a pin, whichever way the
# pin sees it
proc edge_arrival {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge rise_early rise_late fall_early fall_late]} {
      error "unread line for [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    if {$rise_early ne "---"} {
      return [list $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
      return [list $fall_early $fall_late]
    }
  }
  return {}
}

# registers of clk_core, without macros and clock gates, which are no sinks of the tree
set clock clk_core
set registers {}
set macros 0
set others 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    incr macros
    continue
  }
  if {![get_property $inst is_sequential] || [get_property $inst is_clock_gate]} {
    continue
  }
  if {[catch {edge_arrival $pin $clock} arrival]} {
    result arrival_report 0 $arrival
    finish "$level $mode $corner clock"
  }
  if {[llength $arrival] == 0} {
    incr others
    continue
  }
  lappend registers [list [get_full_name $pin] {*}$arrival]
}
if {[llength $registers] == 0} {
  result registers 0 "no register of $clock found in $design"
  finish "$level $mode $corner clock"
}
puts "[llength $registers] registers of $clock; left out: $macros macro clock pins, $others registers of other clocks"

# latest late arrival, and the spread of the mean arrivals, of a group
proc figures {group origin} {
  set lates [lmap entry $group {lindex $entry 2}]
  set means [lmap entry $group {expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}}]
  set latest [lindex [lsort -real -decreasing -indices $lates] 0]
  set earliest [lindex [lsort -real -indices $means] 0]
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  return [list [expr {[lindex $lates $latest] - $origin}] [lindex $group $latest 0] $skew [lindex $group $earliest 0]]
}

proc judge {rule group origin insertion_limit skew_limit from} {
  lassign [figures $group $origin] insertion latest_pin skew earliest_pin
  result "$rule insertion" [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns from %s to %s, limit %.2f, %d registers" $insertion $from $latest_pin $insertion_limit [llength $group]]
  result "$rule skew" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns spread of mean arrivals, earliest %s, limit %.2f" $skew $earliest_pin $skew_limit]
}

set tag "$mode $corner"
if {$level eq "part"} {
  judge "partition $tag" $registers 0.0 $part_insertion_limit $part_skew_limit "port $clock"
} else {
  foreach name $partitions {
    set group [lsearch -all -inline -glob -index 0 $registers "$name/*"]
    if {[llength $group] == 0} {
      result "$name $tag" 0 "no register of $clock behind $name/$partition_clock_pin"
      continue
    }
    set pin_arrival [edge_arrival [get_pins $name/$partition_clock_pin] $clock]
    if {[llength $pin_arrival] == 0} {
      result "$name $tag" 0 "no arrival of $clock at $name/$partition_clock_pin"
      continue
    }
    set origin [expr {([lindex $pin_arrival 0] + [lindex $pin_arrival 1]) / 2.0}]
    judge "$name $tag" $group $origin $part_insertion_limit $part_skew_limit "pin $name/$partition_clock_pin"
  }
  judge "block $tag" $registers 0.0 $top_insertion_limit $top_skew_limit "port $clock"
}

# clock pins against the transition limits that the constraints and the
# libraries set
set worst_pin ""
set worst_slew -1.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
with_output_to_variable text {
  report_check_types -max_slew -verbose -net [get_nets -of_objects $worst_pin]
}
set limit ""
foreach line [split $text \n] {
  regexp {^max slew\s+(\S+)$} [string trim $line] -> limit
}
if {$limit eq ""} {
  result "clock slew $tag" 0 "no transition limit reported at [get_full_name $worst_pin]"
} else {
  result "clock slew $tag" [expr {$worst_slew <= $limit}] \
    [format "%.3f ns at %s, limit %.3f" $worst_slew [get_full_name $worst_pin] $limit]
}
with_output_to_variable text {
  report_check_types -max_slew -violators -no_line_splits
}
set violators {}
set unread {}
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> pin]} {
    lappend unread $line
  } elseif {[get_property [get_pins $pin] is_clock]} {
    lappend violators $pin
  }
}
if {[llength $unread] > 0} {
  result "clock network slew $tag" 0 "unread line of the timer's slew report: [lindex $unread 0]"
} else {
  result "clock network slew $tag" [expr {[llength $violators] == 0}] \
    "[llength $violators] pins of clock nets over their transition limit[expr {[llength $violators] ? ", such as [join [lrange $violators 0 2] {, }]" : ""}]"
}

finish "$level $mode $corner clock"
