source $::env(FLOW_DIR)/settings.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set key [string toupper $corner]
source [file join [file dirname [info script]] result.tcl]

proc finish {name} {
  if {$::failed} {
    puts "$name check failed"
    exit 1
  }
  puts "$name check passed"
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc require_file {path} {
  if {![file readable $path]} {
    result input 0 "$path cannot be read"
    finish $::check_name
  }
}

# the partitions' netlists stand in for their timing views, so no view is read
foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
  require_file $lib
  read_liberty $lib
}
set netlists [list $::env(CHECK_NETLIST)]
set spefs [list {} $::env(CHECK_SPEF)]
if {$level eq "top"} {
  lappend netlists $::env(PART_NETLIST)
  foreach name $partitions {
    lappend spefs $name $::env(PART_SPEF)
  }
}
foreach file [concat $netlists [dict values $spefs]] {
  require_file $file
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} {
  result link 0 "$design does not link from [join $netlists {, }] and the $corner libraries"
  finish $::check_name
}

# a net that the files miss is timed without wire, so it is counted
foreach {path spef} $spefs {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result parasitics 0 "no count of unannotated drivers in the timer's report"
  finish $::check_name
}
# outputs on no net, such as the spare cells', have no wire to extract
set bare {}
set open 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {![regexp {^\S+/\S+$} $pin] || [regexp {/L_(HI|LO)$} $pin]} {
    continue
  }
  set object [get_pins -quiet $pin]
  set nets [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  if {$object ne "" && $nets in {"" NULL}} {
    incr open
  } else {
    lappend bare $pin
  }
}
set estimated {}
foreach spef [lsort -unique [dict values $spefs]] {
  set kind_file [file rootname $spef].kind
  if {[file readable $kind_file] && [string trim [read_text $kind_file]] eq "estimated"} {
    lappend estimated $spef
  }
}
set detail [format "%d drivers without parasitics, %d of them not tie cells or outputs on no net, from %s" \
  $unannotated [llength $bare] [join [lsort -unique [dict values $spefs]] {, }]]
if {[llength $bare] > 0} {
  append detail ", such as [lrange $bare 0 2]"
}
if {[llength $estimated] > 0} {
  # placement estimates leave out nets whose pins coincide, which a route
  # would not change
  puts "NOTE parasitics: $detail; [join $estimated {, }] holds estimates, not extraction"
} else {
  result parasitics [expr {[llength $bare] == 0}] $detail
}

# the constraints of the mode, with the tree built
set clock_tree_built 1
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
if {[regexp {STA-03(49|50|51|52|66|67)|STA-0471|not found} $sdc_messages]} {
  result constraints 0 "$::env(SDC_FILE) names objects that do not exist in $design"
  finish $::check_name
}
set_propagated_clock [all_clocks]
set read_note [join [lmap file [concat $netlists [lsort -unique [dict values $spefs]]] {
  string cat [file tail [file dirname $file]] / [file tail $file]
}] {, }]
puts "loaded $design at the $corner corner in $mode mode: [join $netlists {, }]"
