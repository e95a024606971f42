set check_name budgets
source [file join [file dirname [info script]] load_flat.tcl]
set files_read $read_note
set read_note ""

set budget_sdc $::env(BUDGET_SDC)
set report_file $::env(CHECK_REPORT)
set first [lindex $partitions 0]

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# the partition's ports, by bit, from the first instance
set ports {}
foreach pin [get_pins $first/*] {
  set name [string range [get_full_name $pin] [string length $first/] end]
  dict set ports $name [get_property $pin direction]
}
if {![dict size $ports]} {
  result ports 0 "$first has no pins in $design"
  finish $check_name
}

# the partition's constraints, run on stand-in commands that record each
# port's budget; a command or option that is not understood fails the check
namespace eval sdc {
  variable record {}
  variable clocks {}
}

proc sdc::fail {text} {
  error "cannot read: $text"
}

# options of a command: flags take no value, valued ones take the next word
proc sdc::options {words flags valued} {
  set found {}
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set found $word 1
      } elseif {$word in $valued} {
        incr i
        dict set found $word [lindex $words $i]
      } else {
        fail "option $word"
      }
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

proc sdc::objects {words kind} {
  set names {}
  foreach word [concat {*}$words] {
    if {![regexp "^$kind:(.+)\$" $word -> name]} {
      fail "$word is not a $kind object"
    }
    lappend names $name
  }
  return $names
}

proc sdc::kinds {words} {
  lsort -unique [lmap word [concat {*}$words] {lindex [split $word :] 0}]
}

proc sdc::get_ports {args} {
  lassign [options $args {-quiet} {}] found patterns
  set names {}
  foreach pattern [concat {*}$patterns] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lsearch -all -inline -glob [dict keys $::ports] $glob]]
    if {![llength $matched]} {
      fail "port pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  lmap name $names {string cat port: $name}
}

proc sdc::all_ports {direction} {
  lmap name [dict keys [dict filter $::ports value $direction]] {string cat port: $name}
}

proc sdc::get_clocks {args} {
  lassign [options $args {-quiet} {}] found names
  lmap name [concat {*}$names] {string cat clock: $name}
}

proc sdc::create_clock {args} {
  variable clocks
  lassign [options $args {-add} {-name -period -waveform}] found rest
  if {![dict exists $found -name] || ![dict exists $found -period]} {
    fail "create_clock without -name or -period"
  }
  dict set clocks [dict get $found -name] period [dict get $found -period]
  dict set clocks [dict get $found -name] ports [objects $rest port]
}

proc sdc::set_clock_uncertainty {args} {
  variable clocks
  lassign [options $args {-setup -hold} {}] found rest
  set sides [dict keys $found]
  if {![llength $sides]} {
    set sides {-setup -hold}
  }
  foreach name [objects [lrange $rest 1 end] clock] {
    foreach side $sides {
      dict set clocks $name [string range $side 1 end] [lindex $rest 0]
    }
  }
}

proc sdc::at_mean_arrival {clock} {
  list -clock $clock -reference_pin mean:$clock
}

# port delays must count from the mean clock arrival, as this check does
proc sdc::port_delay {direction args} {
  variable record
  lassign [options $args {-max -min -add_delay} {-clock -reference_pin}] found rest
  if {[llength $rest] != 2} {
    fail "set_${direction}_delay needs one value and one port list"
  }
  lassign $rest value targets
  if {![dict exists $found -clock]} {
    fail "set_${direction}_delay without -clock"
  }
  set clock [dict get $found -clock]
  if {![dict exists $found -reference_pin] || [dict get $found -reference_pin] ne "mean:$clock"} {
    fail "set_${direction}_delay $value does not count from the mean arrival of $clock"
  }
  set sides {}
  foreach side {max min} {
    if {[dict exists $found -$side]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach name [objects [list $targets] port] {
    if {[dict get $::ports $name] ne "${direction}"} {
      fail "set_${direction}_delay on $name, which is an [dict get $::ports $name]"
    }
    foreach side $sides {
      dict set record $name $direction,$side [list $value $clock]
    }
  }
}

proc sdc::set_case_analysis {value targets} {
  variable record
  foreach name [objects [list $targets] port] {
    dict set record $name case $value
  }
}

# only whole ports can be taken out of timing here
proc sdc::set_false_path {args} {
  variable record
  lassign [options $args {-setup -hold} {-from -to}] found rest
  if {[llength $rest]} {
    fail "set_false_path with $rest"
  }
  set sides {}
  foreach side {setup hold} {
    if {[dict exists $found -$side]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {setup hold}
  }
  set ends {}
  foreach end {-from -to} {
    if {[dict exists $found $end]} {
      lappend ends $end
    }
  }
  if {[llength $ends] != 1 || [kinds [list [dict get $found [lindex $ends 0]]]] ne "port"} {
    fail "set_false_path between [join $ends { and }] other than from or to ports alone"
  }
  foreach name [objects [list [dict get $found [lindex $ends 0]]] port] {
    foreach side $sides {
      dict set record $name false,$side 1
    }
  }
}

proc sdc::source_file {path} {
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    fail "source $path"
  }
}

proc read_budgets {file mode} {
  set sdc::record {}
  set sdc::clocks {}
  set reader [interp create]
  if {$::env(SIGNOFF_MODE) ne $mode} {
    error "the session's mode is $::env(SIGNOFF_MODE), not $mode"
  }
  $reader hide source
  $reader alias source sdc::source_file
  $reader alias get_ports sdc::get_ports
  $reader alias all_inputs sdc::all_ports input
  $reader alias all_outputs sdc::all_ports output
  $reader alias get_clocks sdc::get_clocks
  $reader alias create_clock sdc::create_clock
  $reader alias set_clock_uncertainty sdc::set_clock_uncertainty
  $reader alias at_mean_arrival sdc::at_mean_arrival
  $reader alias set_input_delay sdc::port_delay input
  $reader alias set_output_delay sdc::port_delay output
  $reader alias set_case_analysis sdc::set_case_analysis
  $reader alias set_false_path sdc::set_false_path
  # settings that move no budget
  foreach command {set_timing_derate set_driving_cell set_load set_propagated_clock set_max_transition set_max_fanout} {
    $reader alias $command concat
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set status [catch {$reader eval $text} message]
  interp delete $reader
  if {$status} {
    error $message
  }
}

if {![file readable $budget_sdc]} {
  result "budgets $mode $corner" 0 "$budget_sdc cannot be read"
  finish $check_name
}
if {[catch {read_budgets $budget_sdc $mode} message]} {
  result "budgets $mode $corner" 0 "$budget_sdc in $mode mode: $message"
  finish $check_name
}

# the partition's own clock: its period and uncertainty set the output budgets
set clock_ports {}
dict for {name figures} $sdc::clocks {
  foreach key {period setup hold} {
    if {![dict exists $figures $key]} {
      result "budgets $mode $corner" 0 "$budget_sdc gives clock $name no $key in $mode mode"
      finish $check_name
    }
  }
  lappend clock_ports {*}[dict get $figures ports]
}

# reference: the mean arrival at each partition's registers, early and late
# averaged, without macros and clock gates, as the constraints count from it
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
      return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {$fall_early ne "---"} {
      return [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  return {}
}

set reference {}
foreach clock [dict keys $sdc::clocks] {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set slash [string first / $name]
    set owner [string range $name 0 [expr {$slash - 1}]]
    if {$slash < 0 || $owner ni $partitions} {
      continue
    }
    if {[get_property $inst is_memory] || [get_property $inst is_macro] || ![get_property $inst is_sequential] \
        || [get_property $inst is_clock_gate]} {
      continue
    }
    if {[catch {edge_arrival $pin $clock} arrival]} {
      result "budgets $mode $corner" 0 $arrival
      finish $check_name
    }
    if {$arrival ne ""} {
      dict set sums $owner [expr {[lookup $sums $owner 0.0] + $arrival}]
      dict incr counts $owner
    }
  }
  foreach owner $partitions {
    if {![dict exists $sums $owner]} {
      result "budgets $mode $corner" 0 "no register of $clock in $owner"
      finish $check_name
    }
    dict set reference $clock $owner [expr {[dict get $sums $owner] / [dict get $counts $owner]}]
    puts [format "mean arrival of %s at %d registers of %s: %.3f ns" $clock [dict get $counts $owner] $owner [dict get $reference $clock $owner]]
  }
}

proc logic_value {pin} {
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {![get_property $leaf is_hierarchical]} {
      return [sta::pin_sim_logic_value $leaf]
    }
  }
  return X
}

# the binding transition of an arrival or required time, for setup (max) or hold (min)
proc extreme {pin kind analysis} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_${analysis}_$edge]
    if {[number $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  set later [expr {($kind eq "arrival") == ($analysis eq "max")}]
  return [tcl::mathfunc::[expr {$later ? "max" : "min"}] {*}$values]
}

# each bit in each partition; the top's share is what it takes of the cycle
# after the partition's mean clock arrival: an input's arrival at the pin, or
# the period less uncertainty less an output's required time there
set report [open $report_file w]
puts $report [join {mode corner instance port direction side top budget slack note} \t]
set verdicts {}
dict for {port direction} $ports {
  set record [lookup $sdc::record $port {}]
  set bus [regsub {\[\d+\]$} $port {}]
  if {$port in $clock_ports} {
    dict set verdicts $bus {}
    continue
  }
  foreach owner $partitions {
    set pin [get_pins $owner/$port]
    set value [logic_value $pin]
    foreach side {setup hold} {
      set extreme [expr {$side eq "setup" ? "max" : "min"}]
      set arrival [extreme $pin arrival $extreme]
      set required [extreme $pin required $extreme]
      set timed [expr {$arrival ne "" && $required ne ""}]
      set budget ""
      set clock ""
      if {[dict exists $record case]} {
        set note "constant [dict get $record case] in the partition's constraints"
        set ok [expr {$value eq [dict get $record case]}]
        if {!$ok} {
          append note ", $value at the pin"
        }
        dict lappend verdicts $bus [list $side $ok "" "" $owner/$port $note]
        puts $report [join [list $mode $corner $owner $port $direction $side "" "" "" $note] \t]
        continue
      }
      if {![dict exists $record false,$side] && [dict exists $record $direction,$extreme]} {
        lassign [dict get $record $direction,$extreme] budget clock
      }
      if {!$timed} {
        if {$value in {0 1}} {
          set note "constant $value at the pin"
        } elseif {$budget eq ""} {
          set note "untimed on both sides"
        } else {
          set note "no timed path through the pin at the top"
        }
        dict lappend verdicts $bus [list $side 1 "" $budget $owner/$port $note]
        puts $report [join [list $mode $corner $owner $port $direction $side "" $budget "" $note] \t]
        continue
      }
      if {$budget eq ""} {
        set note "timed at the top, no budget in the partition's constraints"
        dict lappend verdicts $bus [list $side 0 "" "" $owner/$port $note]
        puts $report [join [list $mode $corner $owner $port $direction $side "" "" "" $note] \t]
        continue
      }
      set others [lsearch -all -inline -not -exact [lmap launch [get_property $pin clock_domains] {get_name $launch}] $clock]
      if {[llength $others]} {
        set note "data of [join [lsort -unique $others] {, }] at the pin, which a budget of $clock cannot count"
        dict lappend verdicts $bus [list $side 0 "" "" $owner/$port $note]
        puts $report [join [list $mode $corner $owner $port $direction $side "" $budget "" $note] \t]
        continue
      }
      set origin [dict get $reference $clock $owner]
      set period [dict get $sdc::clocks $clock period]
      set uncertainty [dict get $sdc::clocks $clock $side]
      if {$direction eq "input"} {
        set top [expr {$arrival - $origin}]
        set slack [expr {$side eq "setup" ? $budget - $top : $top - $budget}]
      } elseif {$side eq "setup"} {
        set top [expr {$period - $uncertainty - ($required - $origin)}]
        set slack [expr {$budget - $top}]
      } else {
        set top [expr {$uncertainty - ($required - $origin)}]
        set slack [expr {$top - $budget}]
      }
      dict lappend verdicts $bus [list $side [expr {$slack >= -1e-4}] $top $budget $owner/$port ""]
      puts $report [join [list $mode $corner $owner $port $direction $side [format %.3f $top] $budget [format %.3f $slack] ""] \t]
    }
  }
}
close $report

# one line a port and side: its worst bit, or the reason it has no figure
set read_note ""
set tally {}
dict for {bus entries} $verdicts {
  if {$entries eq ""} {
    puts "NOTE clock $bus: the partition's clock, no budget"
    continue
  }
  foreach side {setup hold} {
    set own [lsearch -all -inline -index 0 $entries $side]
    set failing [lsearch -all -inline -index 1 $own 0]
    set measured [lsearch -all -inline -not -exact -index 2 $own ""]
    set label "$side $mode $corner $bus"
    set order [expr {$side eq "setup" ? "-decreasing" : "-increasing"}]
    if {[llength $failing]} {
      set noted [lsearch -all -inline -not -exact -index 5 $failing ""]
      set over [lsearch -all -inline -exact -index 5 $failing ""]
      if {[llength $noted]} {
        lassign [lindex $noted 0] - - - - where note
        result $label 0 "$note at $where, [llength $noted] of [llength $own] pins"
      }
      if {[llength $over]} {
        lassign [lindex [lsort -real -index 2 $order $over] 0] - - top budget where
        if {$side eq "setup"} {
          set text "the top takes %.3f ns at %s against a budget of %s ns"
        } else {
          set text "the top's hold figure is %.3f ns at %s, under the hold budget of %s ns"
        }
        result $label 0 [format "$text, %d of %d pins over" $top $where $budget [llength $over] [llength $own]]
      }
      dict incr tally failed
    } elseif {[llength $measured]} {
      lassign [lindex [lsort -real -index 2 $order $measured] 0] - - top budget where
      if {$side eq "setup"} {
        set text "the top takes %.3f ns at %s, budget %s ns"
      } else {
        set text "the top's hold figure is %.3f ns at %s, hold budget %s ns"
      }
      result $label 1 [format "$text, %.3f ns to spare" $top $where $budget [expr {$side eq "setup" ? $budget - $top : $top - $budget}]]
      dict incr tally passed
    } else {
      puts "NOTE $label: [lindex $own 0 5] in every partition"
      dict incr tally untimed
    }
  }
}

# a session that measures nothing has checked nothing
if {![lookup $tally passed 0] && ![lookup $tally failed 0]} {
  result "budgets $mode $corner" 0 "no port of $first has a timed path at the top"
}
set read_note $files_read
result "budgets $mode $corner" [expr {!$failed}] [format "%d ports and sides within their budgets, %d over, %d untimed, figures in %s" \
  [lookup $tally passed 0] [lookup $tally failed 0] [lookup $tally untimed 0] $report_file]
finish "$mode $corner budgets"
