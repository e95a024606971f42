# a level's netlist with its parasitics and one of its constraint files, read
# from the hand-off folder and the kit alone
source [file join [file dirname [info script]] result.tcl]

set design $::env(CHECK_DESIGN)
set label "$design $::env(CHECK_MODE) $::env(CHECK_CORNER)"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design -no_black_boxes $design]} {
  result "link $label" 0 "$design does not link from $::env(CHECK_NETLIST)"
  exit 1
}

read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result "parasitics $label" 0 "no count of unannotated drivers in the timer's report"
  exit 1
}

# a driver whose net reaches no load and no port has no wire to annotate,
# and neither has an input port that nothing reads (sign-off's extraction
# writes no net for it)
set bare {}
set open 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
    set net [[get_pins $name] net]
    if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr open
    } else {
      lappend bare $name
    }
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr open
    } else {
      lappend bare $name
    }
  }
}
if {$open + [llength $bare] != $unannotated} {
  result "parasitics $label" 0 "$unannotated unannotated drivers counted, [expr {$open + [llength $bare]}] listed"
}
result "parasitics $label" [expr {[llength $bare] == 0}] \
  "[llength $bare] drivers without parasitics in [file tail $::env(CHECK_SPEF)] [lrange $bare 0 4], $open drivers reach no load"

with_output_to_variable messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $messages
set unmatched [llength [lsearch -all -regexp [split $messages \n] {STA-03\d\d|not found|^Error}]]
result "constraints $label" [expr {$unmatched == 0}] \
  "[file tail $::env(CHECK_SDC)] read with $unmatched lines naming objects not found, or errors"

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "NOTE slack %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
if {$failed} {
  exit 1
}
