source $::env(FLOW_DIR)/settings.tcl

source [file join [file dirname [info script]] result.tcl]

proc stop {} {
  puts "ir check failed"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set layout $::env(CHECK_LAYOUT)
set inputs [list $layout.odb $::env(CHECK_LIMITS) $::env(LIB_TYP)]
foreach file [concat $inputs $::env(MACRO_LIBS_TYP) $::env(BLOCK_LIBS_TYP)] {
  if {![file readable $file]} {
    result input 0 "$file cannot be read"
    stop
  }
}

# the limit at full load, from the level's locked limits
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(CHECK_LIMITS)] -> limit_pct]} {
  result limit 0 "no ir_drop_pct in $::env(CHECK_LIMITS)"
  stop
}

# the typical corner, as sign-off takes for power
foreach lib [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP) $::env(BLOCK_LIBS_TYP)] {
  read_liberty $lib
}
read_db $layout.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[file readable $layout.spef]} {
  read_spef $layout.spef
  set wires "extracted wires of [file tail $layout].spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}

# shift with test_mode and scan_en high and clk_core at the shift period
set clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
if {[regexp {STA-03(49|50|51|52|66|67)|STA-0471|not found} $sdc_messages]} {
  result constraints 0 "$::env(SDC_FILE) names objects that do not exist in $design"
  stop
}
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports $scan_enable_port]

# every register output and scan input toggles once a shift cycle, and the
# other inputs hold still
set shift_period [get_property [get_clocks clk_core] period]
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports $scan_in_port*] -activity 1.0 -clock clk_core
set outputs [all_registers -output_pins]
set_power_activity -pins $outputs -activity 1.0 -clock clk_core

# the timer's propagation adds the densities of the inputs of each XOR, so deep
# arithmetic reaches a hundred transitions a cycle. Every net off the clock
# tree is held to one transition a cycle, which a net without glitches never
# passes. It takes a few rounds, since each round moves the probabilities below.
set most [expr {1.0 / ($shift_period * 1e-9)}]
set pins [get_pins -hierarchical *]
proc over_limit {} {
  set hot {}
  foreach pin $::pins {
    if {[get_property $pin is_clock]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density > $::most * 1.001} {
      lappend hot $pin
    }
  }
  return $hot
}
set capped 0
set rounds 0
while {[llength [set hot [over_limit]]] > 0 && $rounds < 5} {
  set_power_activity -pins $hot -activity 1.0 -clock clk_core
  incr capped [llength $hot]
  incr rounds
}
puts [format "shift activity: %d register outputs toggle every %.1f ns cycle; %d net pins held to one transition a cycle in %d rounds" \
  [llength $outputs] $shift_period $capped $rounds]
if {[llength $hot] > 0} {
  result activity 0 "[llength $hot] pins still over one transition a cycle after $rounds rounds, such as [get_full_name [lindex $hot 0]]"
  stop
}

with_output_to_variable power_report {
  report_power
}
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> own_power] || ![string is double -strict $own_power]} {
  result power 0 "no total in the timer's power report"
  stop
}
if {[info exists ::env(CHECK_POWER_OUT)] && $::env(CHECK_POWER_OUT) ne ""} {
  set handle [open $::env(CHECK_POWER_OUT) w]
  puts $handle [format "shift power %.6e W of %s" $own_power [file tail $layout]]
  close $handle
}

# hardened blocks draw the power of their own shift run
set block_power 0.0
if {[info exists ::env(CHECK_BLOCK_POWER)] && $::env(CHECK_BLOCK_POWER) ne ""} {
  if {![file readable $::env(CHECK_BLOCK_POWER)] ||
      ![regexp -line {^shift power ([0-9.eE+-]+) W} [read_text $::env(CHECK_BLOCK_POWER)] -> each]} {
    result block_power 0 "no shift power of the partition in $::env(CHECK_BLOCK_POWER)"
    stop
  }
  foreach name $partitions {
    set_pdnsim_inst_power -inst $name -power $each
    set block_power [expr {$block_power + $each}]
  }
}
set total_power [expr {$own_power + $block_power}]

# the supply of the typical corner
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [string range [read_text $::env(LIB_TYP)] 0 20000] -> supply]} {
  result supply 0 "no nom_voltage in $::env(LIB_TYP)"
  stop
}

# the block pins of a supply net on their highest layer, in microns
proc pin_boxes {net} {
  set boxes {}
  set top -1
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set number [$layer getRoutingLevel]
        if {$number > $top} {
          set top $number
          set boxes {}
        }
        if {$number == $top} {
          lappend boxes [list [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($::dbu)}
          }]]
        }
      }
    }
  }
  return $boxes
}

# a square of the pitch every pitch along each pin shape, so that the whole
# pin feeds the grid
set source_pitch 10.0
proc write_sources {path boxes volts} {
  set handle [open $path w]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 > $y1 - $y0}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {max(1, int(ceil($length / $::source_pitch)))}]
    set step [expr {$length / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$along_x ? $x0 + ($i + 0.5) * $step : ($x0 + $x1) / 2}]
      set y [expr {$along_x ? ($y0 + $y1) / 2 : $y0 + ($i + 0.5) * $step}]
      puts $handle [format "%.3f, %.3f, %.1f, %.4f" $x $y $::source_pitch $volts]
    }
  }
  close $handle
}

# every pin shape must hold a source of the map
proc read_sources {path} {
  set points {}
  foreach line [split [string trim [read_text $path]] \n] {
    set fields [split [string map {" " ""} $line] ,]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]] || ![string is double -strict [lindex $fields 1]]} {
      error "unread line in $path: $line"
    }
    lappend points [lrange $fields 0 1]
  }
  return $points
}

set report_dir $::env(CHECK_REPORT_DIR)
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result "ir $net_name" 0 "no net $net_name in [file tail $layout].odb"
    continue
  }
  set boxes [pin_boxes $net]
  if {[llength $boxes] == 0} {
    result "ir $net_name" 0 "$net_name has no block pin to feed it"
    continue
  }
  set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set sources $report_dir/$net_name.sources
  if {[info exists ::env(CHECK_SOURCES_DIR)] && $::env(CHECK_SOURCES_DIR) ne ""} {
    set sources $::env(CHECK_SOURCES_DIR)/$net_name.sources
  } else {
    write_sources $sources $boxes $volts
  }
  if {[catch {read_sources $sources} points]} {
    result "sources $net_name" 0 $points
    continue
  }
  set bare {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set fed 0
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      lappend bare [format "%s %.1f %.1f" $layer $x0 $y0]
    }
  }
  result "sources $net_name" [expr {[llength $bare] == 0}] \
    [format "%d of %d pin shapes on %s hold a source of %s%s" [expr {[llength $boxes] - [llength $bare]}] [llength $boxes] \
      [lindex $boxes 0 0] $sources [expr {[llength $bare] ? ", none at [join [lrange $bare 0 2] {; }]" : ""}]]

  # the analysis writes each instance pin's voltage, whose worst is the drop
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages $report_dir/$net_name.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages} message]} {
    result "ir $net_name" 0 "analysis stopped: $message"
    continue
  }
  if {![file readable $voltages]} {
    result "ir $net_name" 0 "the analysis wrote no voltages"
    continue
  }
  set worst 0.0
  set worst_place ""
  set count 0
  foreach line [lrange [split [string trim [read_text $voltages]] \n] 1 end] {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    if {![string is double -strict $voltage]} {
      result "ir $net_name" 0 "unread line in $voltages: $line"
      set worst -1
      break
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [join [lrange $fields 0 end-1] ,]
    }
    incr count
  }
  if {$worst < 0} {
    continue
  }
  if {$count == 0} {
    result "ir $net_name" 0 "no instance pin in $voltages"
    continue
  }
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  result "ir $net_name" [expr {$pct <= $limit_pct}] \
    [format "worst drop %.2f mV (%.3f%% of %.2f V) at %s over %d pins, limit %.1f%%, %.2f mW in shift%s, %s; read %s" \
      [expr {1000 * $worst}] $pct $supply $worst_place $count $limit_pct [expr {1000 * $total_power}] \
      [expr {$block_power > 0 ? [format " (%.2f mW in the partitions)" [expr {1000 * $block_power}]] : ""}] \
      $wires [file tail [file dirname $layout]]/[file tail $layout].odb]
}

if {$failed} {
  stop
}
puts "ir check passed"
