set check_name eco_paths
source [file join [file dirname [info script]] load_flat.tcl]
source $::env(ECO_CHANGES)

# every register whose pins the change moves, timed at its data pin
set registers {}
foreach {inst_name pin net_name} $eco_connections {
  set cell [get_cells -quiet $inst_name]
  if {[llength $cell] == 0} {
    result "instance $inst_name" 0 "not in the netlist"
    continue
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential] && $inst_name ni $registers} {
    lappend registers $inst_name
  }
}
if {[llength $registers] == 0} {
  result "registers" 0 "the change names no register"
}

set report [open $::env(CHECK_REPORT) w]
foreach register $registers {
  foreach {side flag} {setup max hold min} {
    set paths [find_timing_paths -path_delay $flag -to [get_pins $register/D] -group_path_count 1]
    if {[llength $paths] == 0 && $side eq "hold"} {
      # a crossing is constrained by its maximum delay alone
      set setup [find_timing_paths -path_delay max -to [get_pins $register/D] -group_path_count 1]
      if {[llength $setup] > 0} {
        set from [[lindex $setup 0] startpoint_clock]
        set to [[lindex $setup 0] endpoint_clock]
        if {$from ne "NULL" && $to ne "NULL" && [get_name $from] ne [get_name $to]} {
          puts "NOTE hold $register $mode $corner: not timed, a crossing from [get_name $from] to [get_name $to]"
          continue
        }
      }
    }
    if {[llength $paths] == 0} {
      result "$side $register $mode $corner" 0 "no timed path to its D pin"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    puts $report [format "%s %s %+.3f ns from %s" $side $register $slack [get_full_name [$path startpoint]]]
    result "$side $register $mode $corner" [expr {$slack >= 0}] \
      [format "slack %+.3f ns from %s" $slack [get_full_name [$path startpoint]]]
  }
}
close $report
finish "eco paths $mode $corner"
