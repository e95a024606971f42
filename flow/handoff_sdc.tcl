source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set key [string toupper $corner]
set sdc_file $::env(SDC_FILE)
set output $::env(HANDOFF_SDC)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key) $::env(BLOCK_LIBS_$key)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)

# the constraints are evaluated as sign-off reads them, on the routed layout
# with its parasitics, and every command that sets a constraint is recorded
# with its evaluated arguments and its line in the file
namespace eval handoff {
  variable texts {}
  variable entries {}
  variable queries {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks}
  variable constraints {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_sense set_case_analysis set_logic_zero set_logic_one set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_data_check
    set_max_transition set_max_capacitance set_max_fanout set_sense group_path set_ideal_network
  }
  variable exceptions {
    set_case_analysis set_logic_zero set_logic_one set_clock_groups set_clock_sense set_sense
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_data_check
  }
}

# a query keeps the words that the file gave it, without -quiet, so that a
# name that matches nothing is reported where the constraints are read
proc handoff::query {name arguments} {
  set result [uplevel 2 [list ::handoff::real_$name {*}$arguments]]
  if {[llength $result] > 0 && ![dict exists $::handoff::texts $result]} {
    set words [lsearch -all -inline -not -exact $arguments -quiet]
    dict set ::handoff::texts $result "\[[list $name {*}$words]\]"
  }
  return $result
}

proc handoff::record {name arguments} {
  set frame [info frame -2]
  set line 0
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::sdc_file]} {
    set line [dict get $frame line]
  }
  lappend ::handoff::entries [list $name $arguments $line]
  uplevel 2 [list ::handoff::real_$name {*}$arguments]
}

foreach name $handoff::queries {
  rename ::$name ::handoff::real_$name
  proc ::$name {args} "handoff::query $name \$args"
}
foreach name $handoff::constraints {
  if {[info commands ::$name] ne ""} {
    rename ::$name ::handoff::real_$name
    proc ::$name {args} "handoff::record $name \$args"
  }
}

set clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

foreach name [concat $handoff::queries $handoff::constraints] {
  if {[info commands ::handoff::real_$name] ne ""} {
    rename ::$name {}
    rename ::handoff::real_$name ::$name
  }
}

# a constraint of a kind that the recording missed would be lost, so the
# timer's own copy of the constraints must hold no other kind
set copy [file rootname $output].written.sdc
write_sdc $copy
set handle [open $copy]
set written [read $handle]
close $handle
file delete $copy
set known [concat $handoff::constraints set_propagated_clock current_design set_units set_operating_conditions]
foreach line [split $written \n] {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command ne "" && $command ni $known} {
    puts "ERROR: the timer holds a $command constraint that the hand-off constraints would lose"
    exit 1
  }
}

# clock arrival at a reference pin: the register nearest the mean arrival,
# early and late at this corner
proc handoff::arrival {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "ERROR: no arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# an object that no query of the file named is written by its full name
proc handoff::objects {value} {
  set classes {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> class]} {
      return ""
    }
    dict lappend classes $class [get_full_name $item]
  }
  if {[dict size $classes] != 1} {
    return ""
  }
  set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} [lindex [dict keys $classes] 0]]
  return "\[$query [list [lsort -dictionary [lindex [dict values $classes] 0]]]\]"
}

proc handoff::argument {value} {
  if {[dict exists $::handoff::texts $value]} {
    return [dict get $::handoff::texts $value]
  }
  if {[regexp {^_[0-9a-f]+_p_} $value]} {
    set text [handoff::objects $value]
    if {$text eq ""} {
      puts "ERROR: an argument holds objects that cannot be named: $value"
      exit 1
    }
    return $text
  }
  return [list $value]
}

# comments of the file: the block of comment lines that opens the section of
# a line, and the comment right above it, past the lines that only open or
# close a branch
set handle [open $sdc_file]
set sdc_lines [split [read $handle] \n]
close $handle

proc handoff::heading {line} {
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $::sdc_lines [expr {$first - 1}]]] ne ""} {
    incr first -1
  }
  set comments {}
  for {set index $first} {[string match "#*" [string trim [lindex $::sdc_lines $index]]]} {incr index} {
    lappend comments [string trim [lindex $::sdc_lines $index]]
  }
  return [list $first $comments]
}

proc handoff::above {line} {
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*(\}|(if|elseif|else|switch|foreach)\M|[\w-]+ -$|[\w-]+ \{$)} [lindex $::sdc_lines $index]]} {
    incr index -1
  }
  set comments {}
  while {$index >= 0 && [string match "#*" [string trim [lindex $::sdc_lines $index]]]} {
    set comments [linsert $comments 0 [string trim [lindex $::sdc_lines $index]]]
    incr index -1
  }
  return $comments
}

# credit of the clock path that a port's paths share with the reference
# register, which the timer gives under the project's constraints: the least
# among the port's worst paths, so that no port reads looser than there
proc handoff::credit {name port side} {
  set through [expr {$name eq "set_input_delay" ? "-from" : "-to"}]
  set credits {}
  foreach path_end [find_timing_paths $through $port -path_delay [string range $side 1 end] \
      -group_path_count 10 -endpoint_path_count 10] {
    lappend credits [expr {abs([$path_end check_crpr]) * 1e9}]
  }
  if {![llength $credits]} {
    return 0.0
  }
  return [expr {floor([tcl::mathfunc::min {*}$credits] * 1e4) / 1e4}]
}

# a written budget is rounded to 0.1 ps on the tight side, past the timer's
# own rounding, so that it never reads looser than the project's constraints
proc handoff::tight {value side} {
  set guard 0.00005
  if {$side eq "-max"} {
    return [format %.4f [expr {ceil(($value + $guard) * 1e4) / 1e4}]]
  }
  return [format %.4f [expr {floor(($value - $guard) * 1e4) / 1e4}]]
}

# port budgets by reference pin: inputs add the late arrival to their
# largest delay and the early one to their smallest; outputs take the early
# arrival off their largest delay and the late one off their smallest; the
# credit then loosens each port as the project's constraints do, and ports
# of one constraint with different credits get a line each
proc handoff::budget {name arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  set pin [lindex $arguments [expr {$index + 1}]]
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  lassign [handoff::arrival $pin $clock] early late
  set sides {}
  set rest {}
  foreach argument $arguments {
    if {$argument in {-max -min}} {
      lappend sides $argument
    } else {
      lappend rest $argument
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set value_index [lsearch -regexp $rest {^-?[0-9.]+$}]
  set value [lindex $rest $value_index]
  set ports [lindex $rest end]
  set commands {}
  foreach side $sides {
    if {$name eq "set_input_delay"} {
      set offset [expr {$side eq "-max" ? $late : $early}]
    } else {
      set offset [expr {$side eq "-max" ? -$early : -$late}]
    }
    set groups {}
    foreach port $ports {
      dict lappend groups [handoff::credit $name $port $side] $port
    }
    foreach {credit members} $groups {
      set loosened [expr {$side eq "-max" ? -$credit : $credit}]
      set written [handoff::tight [expr {$value + $offset + $loosened}] $side]
      set words [lreplace $rest $value_index $value_index $written]
      if {[dict size $groups] > 1} {
        set words [lreplace $words end end $members]
      }
      lappend commands [list [linsert $words 0 $side] $value $offset $credit $written]
    }
    dict set ::handoff::references $clock [list [get_full_name $pin] $early $late]
  }
  return $commands
}

set handoff::references {}
set body {}
set last_section -1
set last_comment {}
set budgets {}
foreach entry $handoff::entries {
  lassign $entry name arguments line
  set lines {}
  set commands [list [list $arguments {} {} {} {}]]
  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    set commands [handoff::budget $name $arguments]
  }
  if {$line > 0} {
    lassign [handoff::heading $line] section heading
    if {$section != $last_section} {
      lappend lines "" {*}$heading
      set last_section $section
      set last_comment $heading
    }
    if {$name in $handoff::exceptions} {
      set reason [handoff::above $line]
      if {![llength $reason]} {
        set reason $heading
      }
      if {$reason ne $last_comment} {
        lappend lines {*}$reason
        set last_comment $reason
      }
    }
  }
  set last_comment {}
  foreach command $commands {
    lassign $command words value offset credit written
    lappend lines [join [concat $name [lmap word $words {handoff::argument $word}]]]
    if {$value ne ""} {
      lappend budgets [dict create command $name ports [handoff::argument [lindex $words end]] \
        side [lindex $words 0] budget $value offset [format %.4f $offset] credit [format %.4f $credit] \
        written $written clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]
    }
  }
  lappend body {*}$lines
}

set design [[ord::get_db_block] getName]
set handle [open $output w]
puts $handle "# $design constraints, $mode mode, $corner corner"
puts $handle "# written by flow/handoff_sdc.tcl from [file tail $sdc_file], evaluated on the routed layout and its $corner parasitics"
puts $handle "# port budgets count from the clock arrival at one register near the mean of each clock's registers"
dict for {clock reference} $handoff::references {
  lassign $reference pin early late
  puts $handle [format "# %s arrives at %s at %.4f ns early and %.4f ns late, mean of its registers %.4f ns" \
    $clock $pin $early $late [mean_clock_arrival $clock]]
}
puts $handle "# inputs carry the late arrival in -max and the early one in -min, outputs carry them with the opposite sign"
puts $handle "# each port is loosened by the clock path that its worst paths share with that register, which the project's constraints credit"
puts $handle "# delays are rounded to 0.1 ps on the tight side"
puts $handle [string trimleft [join $body \n] \n]
puts $handle ""
puts $handle "# the routed clock tree"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle

# budgets and references for the manifest
set handle [open $::env(HANDOFF_BUDGETS) w]
set clocks [lmap {clock reference} $handoff::references {
  lassign $reference pin early late
  format {{"clock": "%s", "reference_pin": "%s", "early_ns": %.4f, "late_ns": %.4f, "mean_ns": %.4f}} \
    $clock $pin $early $late [mean_clock_arrival $clock]
}]
set rows [lmap row $budgets {
  format {{"command": "%s", "ports": "%s", "side": "%s", "clock": "%s", "budget_ns": %s, "offset_ns": %s, "credit_ns": %s, "written_ns": %s}} \
    [dict get $row command] [string map {\" \\\" \\ \\\\} [dict get $row ports]] [dict get $row side] \
    [dict get $row clock] [dict get $row budget] [dict get $row offset] [dict get $row credit] [dict get $row written]
}]
puts $handle [format {{"design": "%s", "mode": "%s", "corner": "%s", "references": [%s], "budgets": [%s]}} \
  $design $mode $corner [join $clocks ", "] [join $rows ", "]]
close $handle
puts "constraints: wrote $output"
