source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDbUnitsPerMicron]
set scan_map [dict create {*}$scan_flops]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock source port of a register, through buffers, inverters and clock gates
proc clock_domain {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$gate findITerm CLK] ne "NULL" && [$gate findITerm GCLK] ne "NULL"} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      if {[string match *inv* [[$gate getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [list unknown $inverted]
}

# new instance of the scan twin under the same name and connections
proc swap_flop {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $new
  }
  return $new
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# latch open in the low phase of the clock that launches into it
proc insert_lockup {source data_net name} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_cell] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster $::tie_high_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  lassign [centre $source] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $latch
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of rows, north or south
proc serpentine {entries band upward} {
  set keyed {}
  foreach entry $entries {
    lassign [centre [lindex $entry 0]] x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set sweep [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $sweep $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a chain leaves its stripe's west half northward and comes back down the east half
proc order_stripe {entries band} {
  set by_x [lsort -integer -index 1 [lmap entry $entries {list $entry [lindex [centre [lindex $entry 0]] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# registers and their domains
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set candidates {}
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  lassign [clock_domain $inst] domain inverted
  set name [plain_name $inst]
  if {[matches_any $name $scan_excluded] || [lsearch -exact $scan_domains $domain] < 0} {
    lappend excluded [list $name $domain]
    continue
  }
  lappend candidates [list $inst $domain $inverted]
}
puts "scan: [llength $candidates] registers to swap, [llength $excluded] left out"
set strays [lsearch -all -inline -index 1 $excluded unknown]
if {[llength $strays] > 0} {
  puts "WARNING: [llength $strays] registers on no known clock are left out, such as [lindex $strays 0 0]"
}

# swap for the scan twins
set registers {}
foreach entry $candidates {
  lassign $entry inst domain inverted
  set twin [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set new [swap_flop $inst $twin]
  [$new findITerm $scan_enable_pin] connect $scan_enable
  lappend registers [list $new $domain $inverted]
}
global_connect

# first placement, for the order of the chains
global_placement -density $place_density

# the lockup latch that closes each chain, which the RTL puts on its scan input
# it stands before scan_out in a partition, and before a partition's scan input at the top
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]
  set in_net [[$block findBTerm "$scan_in_port\[$port\]"] getNet]
  set latch NULL
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $lockup_cell} {
      set latch [$iterm getInst]
    }
  }
  if {$latch eq "NULL"} {
    puts "ERROR: no lockup latch on $scan_in_port\[$port\]"
    exit 1
  }
  lappend ends [list $port $in_net $latch]
}

# stripes of equal count from west to east, one a chain
set by_x [lsort -integer -index 1 [lmap entry $registers {list $entry [lindex [centre [lindex $entry 0]] 0]}]]
set total [llength $by_x]

# the registers of the domains that the level names last share the last
# chains, about half of each, and the easternmost of the others fill them up,
# so that every chain ends on the clock of its closing latch
if {[info exists scan_last_domains]} {
  set late {}
  set early {}
  foreach item $by_x {
    if {[lindex $item 0 1] in $scan_last_domains} {
      lappend late $item
    } else {
      lappend early $item
    }
  }
  set shared [expr {int(ceil(2.0 * [llength $late] * $scan_chains / $total))}]
  set first_shared [expr {$scan_chains - $shared}]
  set front [expr {$first_shared * $total / $scan_chains}]
  set by_x [lrange $early 0 [expr {$front - 1}]]
  set next_early $front
  set next_late 0
  for {set chain $first_shared} {$chain < $scan_chains} {incr chain} {
    set size [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
    set share [expr {$chain - $first_shared}]
    set count [expr {($share + 1) * [llength $late] / $shared - $share * [llength $late] / $shared}]
    set by_x [concat $by_x [lrange $late $next_late [expr {$next_late + $count - 1}]] \
      [lrange $early $next_early [expr {$next_early + $size - $count - 1}]]]
    incr next_late $count
    incr next_early [expr {$size - $count}]
  }
}
set band [expr {round(4 * $row_height * $dbu)}]
set added_lockups 0
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length"
set lengths {}
set index -1
foreach end $ends {
  lassign $end port in_net final_latch
  incr index
  set first [expr {$index * $total / $scan_chains}]
  set last [expr {($index + 1) * $total / $scan_chains - 1}]
  set stripe [lmap item [lrange $by_x $first $last] {lindex $item 0}]

  # domains in the set order, falling-edge registers last in theirs
  set ordered {}
  foreach domain $scan_domains {
    foreach inverted {0 1} {
      set part [lsearch -all -inline -index 1 $stripe $domain]
      set part [lsearch -all -inline -index 2 $part $inverted]
      set ordered [concat $ordered [order_stripe $part $band]]
    }
  }

  # a synchronizer's first stage never ends a chain
  set tail [expr {[llength $ordered] - 1}]
  for {set i $tail} {$i >= 0} {incr i -1} {
    if {![string match $synchronizer_first_stage [plain_name [lindex $ordered $i 0]]]} {
      break
    }
  }
  if {$i >= 0 && $i != $tail} {
    set keep [lindex $ordered $i]
    set ordered [lreplace $ordered $i $i]
    lappend ordered $keep
  }

  # stitch, with a lockup latch wherever the clock changes
  set previous_net $in_net

  # a delay cell behind the scan input, where the level sets one and the first
  # register is on the input's clock
  if {[info exists scan_input_delay_cell] && [lindex $ordered 0 1] eq $scan_input_clock} {
    set delay [odb::dbInst_create $block [$db findMaster $scan_input_delay_cell] "scan_in_delay_$port"]
    set delayed [odb::dbNet_create $block "scan_in_delayed_$port"]
    [$delay findITerm A] connect $in_net
    [$delay findITerm X] connect $delayed
    lassign [centre [lindex $ordered 0 0]] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    set previous_net $delayed
  }
  set previous_domain ""
  set previous_inst NULL
  set elements {}
  foreach entry $ordered {
    lassign $entry inst domain inverted
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [insert_lockup $previous_inst $previous_net "scan_lockup_${port}_$added_lockups"]
      set previous_net [output_net $latch Q]
      lappend elements "lockup [plain_name $latch] $previous_domain"
      incr added_lockups
    }
    [$inst findITerm $scan_data_pin] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_domain $domain
    set previous_inst $inst
    lappend elements "flop [plain_name $inst] $domain"
  }
  # the closing latch is a lockup latch itself, open in the low phase of a clock
  # that runs in phase with every other one in shift
  [$final_latch findITerm D] disconnect
  [$final_latch findITerm D] connect $previous_net
  lappend elements "lockup [plain_name $final_latch] end"

  puts $report "chain $port $scan_in_port\[$port\] $scan_out_port\[$port\] [llength $ordered]"
  set position 0
  foreach element $elements {
    puts $report "  $position $element"
    incr position
  }
  lappend lengths [llength $ordered]
}
foreach item $excluded {
  puts $report "# not scanned: [join $item { }]"
}
close $report
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: chains $lengths, $added_lockups lockup latches added"
if {$longest > $shortest * (1 + $chain_tolerance)} {
  puts "ERROR: chain lengths $lengths differ by more than [expr {100 * $chain_tolerance}]%"
  exit 1
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
