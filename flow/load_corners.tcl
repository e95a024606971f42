source $::env(FLOW_DIR)/settings.tcl

# both corners in one session, for repair after the tree
set corners {slow fast}
define_corners {*}$corners

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  set key [string toupper $corner]
  foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key) $::env(BLOCK_LIBS_$key)] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_INPUT)
set_dont_use $::env(PNR_DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# a constraint that matches nothing stops the stage
proc read_constraints {} {
  set ::MODE $::env(MODE)
  with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $messages
  if {[regexp {STA-03(49|50|51|52|66|67)|STA-0471|not found} $messages]} {
    puts "ERROR: $::env(SDC_FILE) names objects that do not exist in $::design"
    exit 1
  }
}

# port budgets count from the mean arrival at the registers once the tree stands
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
read_constraints
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# early and late clock arrivals at the registers, by corner
# macros and hardened blocks are left out, as sign-off leaves them out of skew
proc clock_arrivals {clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {
      report_arrival -scene $corner -digits 4 $pin
    }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [list [get_full_name $pin] $early $late]
    }
  }
  return $found
}

# latest arrival and spread of the mean arrivals
proc clock_figures {arrivals} {
  set means [lmap entry $arrivals {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
  return [list $latest [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [llength $arrivals]]
}

proc slack_line {corner} {
  return [format "%s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# a hardened block's own clock latency at a corner: the longest clock tree path
# of its timing view, at the given edge rate
proc block_latency {corner slew} {
  set file [open [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "the block's view has no clock tree path"
  }
  set at [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {
  }
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set d0 [lindex $delays $i]
  set d1 [lindex $delays [expr {$i + 1}]]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# mean arrival at a pin, early and late averaged
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 [get_pins $pin]
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [list $early $late]
}

# the top's registers and the partitions' registers behind their clock pins,
# with the latest arrival and the spread of the means by corner
proc report_blocks {channel clock} {
  set figures {}
  foreach corner $::corners {
    set means [lmap entry [clock_arrivals $clock $corner] {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    set top_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set lows [list [tcl::mathfunc::min {*}$means]]
    set highs [list [tcl::mathfunc::max {*}$means]]
    set latest 0.0
    puts $channel [format "%s %s: top registers mean %.3f ns" $clock $corner $top_mean]
    foreach name $::partitions {
      set pin $name/$::partition_clock_pin
      lassign [pin_arrival $pin $clock $corner] early late
      set inside [block_latency $corner [get_property [get_pins $pin] slew_max_rise]]
      set registers [expr {($early + $late) / 2 + $inside}]
      lappend lows $registers
      lappend highs $registers
      set latest [expr {max($latest, $late + $inside)}]
      puts $channel [format "  %s: pin %.3f ns, inside %.3f ns, registers %.3f ns" $name [expr {($early + $late) / 2}] $inside $registers]
    }
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts $channel [format "  insertion to the partitions' registers %.3f ns, spread of means over the block %.3f ns" $latest $spread]
    dict set figures $corner [list $latest $spread]
  }
  return $figures
}

# detailed routing of what is left unrouted, and the checks of the routed
# database; a failure joins the stage's list, and the counts come back
proc route_and_check {report_stem} {
  set start [clock seconds]
  detailed_route -output_drc ${report_stem}_drc.rpt -droute_time_limit $::route_time_limit -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route: [expr {[clock seconds] - $start}] s, $violations violations"
  if {$violations > 0} {
    lappend ::failures "detailed routing left $violations violations, see ${report_stem}_drc.rpt"
  }
  set antennas [check_antennas -report_file ${report_stem}_antennas.txt]
  if {$antennas > 0} {
    lappend ::failures "$antennas nets break the antenna rules"
  }
  set opens [check_wiring]
  if {$opens > 0} {
    lappend ::failures "$opens wiring faults"
  }
  if {![design_is_routed -verbose]} {
    lappend ::failures "nets are left unrouted"
  }
  return [list $violations $antennas $opens]
}
