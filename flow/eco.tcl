set clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(ECO_CHANGES)

set report_dir $::env(REPORT_DIR)
set failures {}

# every cell of the start stays where it is; the top's own route stage then
# routes the touched nets in detail
set start_places {}
foreach inst [$block getInsts] {
  lappend start_places [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

foreach name $eco_spare_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts "ERROR: spare cell $name is not in the database"
    exit 1
  }
}

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# spare cells and their ties are held against the optimizers, not against
# this change, so the hold is lifted while their pins move and put back after
set held_insts {}
set held_nets {}
foreach {inst_name pin net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    lappend held_insts $inst
    $inst setDoNotTouch false
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  foreach net [list [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}] [$block findNet $net_name]] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held_nets $net
      $net setDoNotTouch false
    }
  }
}

# reconnect, and drop the wires of every net that gains or loses a pin
set touched {}
foreach {inst_name pin net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "ERROR: $inst_name has no pin $pin"
    exit 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      puts "ERROR: $inst_name/$pin is already on $net_name"
      exit 1
    }
    $iterm disconnect
    lappend touched [$old getName]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  lappend touched $net_name
  puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}
set touched [lsort -unique $touched]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [lsort -unique $held_insts] {
  $inst setDoNotTouch true
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch true
}
puts "eco: [llength $touched] nets to route: [join $touched {, }]"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set end_places {}
foreach inst [$block getInsts] {
  lappend end_places [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
if {$end_places ne $start_places} {
  lappend failures "cells were added, removed, resized or moved"
}

set report [open $report_dir/eco_summary.txt w]
puts $report "nets changed [llength $touched]: [join $touched {, }]"
close $report

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

foreach failure $failures {
  puts "ERROR: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
