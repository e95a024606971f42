# worst path of every port by clock, edge and side, for the comparison of a
# level's timing view with its routed netlist under the same constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)

# the edge of a clock at a time, by the clock's waveform
proc edge_name {clock time} {
  set period [get_property $clock period]
  set rise [expr {[lindex [$clock waveform] 0] * 1e9}]
  set offset [expr {fmod($time - $rise + 100 * $period, $period)}]
  return [expr {abs($offset) < 1e-6 || abs($offset - $period) < 1e-6 ? "rise" : "fall"}]
}

set handle [open $::env(CHECK_PORTS_OUT) w]
puts $handle "port\tdirection\tside\tclock\tedge\tvalue_ns\tslack_ns"
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]]
foreach port [all_inputs] {
  if {$port in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set worst {}
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 200 -endpoint_path_count 4] {
      if {![$path_end is_check] || [$path_end is_output_delay]} {
        dict set worst through [list -1e9 [format "%s\tinput\t%s\t-\t-\tthrough\t-" [get_full_name $port] $side]]
        continue
      }
      set clock [$path_end target_clk]
      set edge_time [expr {[$path_end target_clk_time] * 1e9}]
      set latency [expr {[$path_end target_clk_arrival] * 1e9 - $edge_time}]
      set arrival [expr {[$path_end data_arrival_time] * 1e9}]
      set margin [expr {[$path_end margin] * 1e9}]
      if {$side eq "max"} {
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set value [expr {$latency + $margin - $arrival}]
      }
      set edge [edge_name $clock $edge_time]
      set key "[get_name $clock] $edge"
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [format "%s\tinput\t%s\t%s\t%s\t%.5f\t%.5f" [get_full_name $port] $side \
          [get_name $clock] $edge $value [expr {[$path_end slack] * 1e9}]]]
      }
    }
    dict for {key entry} $worst {
      puts $handle [lindex $entry 1]
    }
  }
}
# the launching edge of an output's path stands in the report's first clock line
proc launch_edges {port side} {
  with_output_to_variable text {
    report_checks -to $port -path_delay $side -group_path_count 1 -digits 6
  }
  set edges {}
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp -line {^\s*(\S+)\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)} $block -> delay time clock edge]} {
      # an inverted clock is named with a prime
      if {[string index $clock end] eq "'"} {
        set clock [string range $clock 0 end-1]
        set edge [dict get {rise fall fall rise} $edge]
      }
      dict set edges $clock [list $time $edge]
    }
  }
  return $edges
}

foreach port [all_outputs] {
  foreach side {max min} {
    set edges [launch_edges $port $side]
    foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 4] {
      set clock [$path_end startpoint_clock]
      if {$clock eq "NULL" || $clock eq "" || ![dict exists $edges [get_name $clock]]} {
        puts $handle [format "%s\toutput\t%s\t-\t-\tunclocked\t-" [get_full_name $port] $side]
        continue
      }
      lassign [dict get $edges [get_name $clock]] launch edge
      set value [expr {[$path_end data_arrival_time] * 1e9 - $launch}]
      puts $handle [format "%s\toutput\t%s\t%s\t%s\t%.5f\t%.5f" [get_full_name $port] $side [get_name $clock] \
        $edge $value [expr {[$path_end slack] * 1e9}]]
    }
  }
}
close $handle
puts "ports: wrote $::env(CHECK_PORTS_OUT)"
