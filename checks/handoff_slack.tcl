# worst slack of every port under one set of constraints: the project's on the
# routed layout as the flow reads it, or a hand-off file on the hand-off
# netlist alone
set design $::env(CHECK_DESIGN)
set side $::env(CHECK_SIDE)
set project [info exists ::env(CHECK_ODB)]

if {$project} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(CHECK_LEFS)] {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$project} {
  read_db $::env(CHECK_ODB)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design -no_black_boxes $design
}
read_spef $::env(CHECK_SPEF)

# the project's port budgets count from the built tree, as in the flow
if {$project} {
  set clock_tree_built 1
}
with_output_to_variable messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $messages
if {[regexp -line {STA-03\d\d|not found|^Error} $messages]} {
  puts "ERROR: [file tail $::env(CHECK_SDC)] names objects that $design does not have"
  exit 1
}
if {$project} {
  set_propagated_clock [all_clocks]
}

set handle [open $::env(CHECK_SLACK_OUT) w]
puts $handle "kind\tname\tdirection\tclock\tvalue_ns\tcredit_ns\tpin"

# spread of early and late arrival at each clock's reference register, the
# most that the shared clock path of a port path can be credited
if {$project} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
      continue
    }
    set pin [lindex $reference [expr {$at + 1}]]
    with_output_to_variable text {
      report_arrival -digits 6 $pin
    }
    if {![regexp -line "^\\s*\\([string map {. \\.} $name] \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
      puts "ERROR: no arrival of $name at [get_full_name $pin]"
      exit 1
    }
    puts $handle [format "clock\t%s\t-\t%s\t%.5f\t-\t%s" $name $name [expr {$late - $early}] [get_full_name $pin]]
  }
}

# worst path from each input and to each output
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]]
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port $ports {
    if {$port in $clock_ports} {
      continue
    }
    set name [get_full_name $port]
    set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $handle "port\t$name\t$direction\t-\tuntimed\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    if {$direction eq "input"} {
      set clock [$end startpoint_clock]
      set pin [get_full_name [[$end vertex] pin]]
    } else {
      set clock [$end target_clk]
      set pin [get_full_name [$end startpoint]]
    }
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
    puts $handle [format "port\t%s\t%s\t%s\t%.6f\t%.6f\t%s" $name $direction $clock \
      [expr {[$end slack] * 1e9}] [expr {[$end check_crpr] * 1e9}] $pin]
  }
}
close $handle
puts "slack: wrote $::env(CHECK_SLACK_OUT)"
