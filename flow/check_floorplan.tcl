source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

read_lef $::env(TECH_LEF)
set lefs [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)]
if {[info exists ::env(CHECK_LEFS)]} {
  set lefs [concat $lefs $::env(CHECK_LEFS)]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
source [file join [file dirname [info script]] .. checks result.tcl]

# after the tree the strips lose their fences and the rows gain fill
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

result input 1 "read $::env(CHECK_DEF) at the $stage stage, [llength [$block getInsts]] instances"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# edge of an instance that its signal pins lie on
proc pin_side {inst} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      $transform apply $box
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set x [um [expr {$sum_x / $count}]]
  set y [um [expr {$sum_y / $count}]]
  set distances [list [expr {$y - $y0}] bottom [expr {$y1 - $y}] top [expr {$x - $x0}] left [expr {$x1 - $x}] right]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

# edge of the die a block pin lies on, and its place along that edge
proc port_place {bterm} {
  lassign [box_list [$::block getDieArea]] dx0 dy0 dx1 dy1
  set box [lindex [$bterm getBPins] 0]
  lassign [box_list [$box getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list [expr {$y - $dy0}] bottom [expr {$dy1 - $y}] top [expr {$x - $dx0}] left [expr {$dx1 - $x}] right]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $edge $x $y]
}

lassign [box_list [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# area and shape, without fill
set std_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set std_area [expr {$std_area + $area}]
  }
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
if {$level eq "part"} {
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {($std_area + $macro_area) / $core_area}]
  result utilization [expr {abs($utilization - $target_utilization) <= 0.03}] \
    [format "%.1f%%, target %.0f%% +-3, with %d spare cells and their ties (%.0f um2)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] $spare_cells $spare_area]
  set aspect [expr {$die_width / $die_height}]
  result aspect [expr {abs($aspect - $aspect_ratio) <= 0.1}] \
    [format "%.3f (%.2f x %.2f um), target %.2f +-0.1" $aspect $die_width $die_height $aspect_ratio]
}

# macros apart and inside the die
set clean 1
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [box_list [[lindex $macros $i] getBBox]]
  lassign $a x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    set clean 0
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps $a [box_list [[lindex $macros $j] getBBox]]]} {
      set clean 0
    }
  }
}
result macros_legal $clean "[llength $macros] macros inside the die and apart"

# each macro's pins face its partner across a clear strip
set strips {}
if {$level eq "part"} {
  set previous_bottom $core_y1
  foreach pattern $macro_column {
    set found [find_insts $pattern]
    if {[llength $found] != 1} {
      result macro_column 0 "$pattern matches [llength $found] instances"
      continue
    }
    set macro [lindex $found 0]
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    set centre_offset [expr {abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2)}]
    result macro_centred [expr {$centre_offset <= 1.0}] [format "%s %.2f um off the centre line" $pattern $centre_offset]
    result macro_stacked [expr {$y1 <= $previous_bottom + 1e-3 && $previous_bottom - $y1 <= ($previous_bottom == $core_y1 ? $row_height : $macro_strip + $row_height)}] \
      [format "%s top at %.2f, %.2f below the edge above" $pattern $y1 [expr {$previous_bottom - $y1}]]
    set side [pin_side $macro]
    result macro_orientation [expr {$side eq $pin_edge}] "$pattern ([$macro getOrient]) has its pins on the $side edge, ports on the $pin_edge"
    lappend strips [list $pattern $macro [list $x0 [expr {$y0 - $macro_strip}] $x1 $y0]]
    set previous_bottom [expr {$y0 - $macro_strip}]
  }
} else {
  foreach entry $models {
    lassign $entry pattern partition side
    set found [find_insts $pattern]
    set owner [find_insts $partition]
    if {[llength $found] != 1 || [llength $owner] != 1} {
      result model_place 0 "$pattern or $partition not found once"
      continue
    }
    set macro [lindex $found 0]
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    lassign [box_list [[lindex $owner 0] getBBox]] px0 py0 px1 py1
    if {$py0 >= $y1} {
      set facing top
      set strip [list $x0 $y1 $x1 [expr {$y1 + $macro_strip}]]
      set gap [expr {$py0 - $y1}]
    } else {
      set facing bottom
      set strip [list $x0 [expr {$y0 - $macro_strip}] $x1 $y0]
      set gap [expr {$y0 - $py1}]
    }
    result macro_orientation [expr {[pin_side $macro] eq $facing}] "$pattern ([$macro getOrient]) has its pins on the [pin_side $macro] edge, $partition on the $facing"
    # the strip, then a routing channel along the partition's edge
    set wanted [expr {$macro_strip + $model_channel}]
    result model_strip [expr {abs($gap - $wanted) <= $row_height}] [format "%s is %.2f um from %s, %.1f wanted" $pattern $gap $partition $wanted]
    set centre_from [expr {$px0 + [lindex $centre_pins 0] * ($px1 - $px0)}]
    set centre_to [expr {$px0 + [lindex $centre_pins 1] * ($px1 - $px0)}]
    set beside [expr {$side eq "west" ? $x1 <= $centre_from : $x0 >= $centre_to}]
    result model_beside_centre $beside "$pattern $side of the centre pin group of $partition"
    lappend strips [list $pattern $macro $strip]
  }

  # partitions: north pair with ports south, south pair mirrored, channels between
  set boxes {}
  foreach name $partitions {
    set inst [lindex [find_insts $name] 0]
    lappend boxes [box_list [$inst getBBox]]
    set expected [expr {[lsearch $partitions $name] < 2 ? "bottom" : "top"}]
    result partition_orientation [expr {[pin_side $inst] eq $expected}] "$name ([$inst getOrient]) ports on the [pin_side $inst] edge"
  }
  lassign $boxes north_west north_east south_west south_east
  result partition_quadrants [expr {[lindex $north_west 1] > [lindex $south_west 3] && [lindex $north_east 0] > [lindex $north_west 2] && [lindex $south_east 0] > [lindex $south_west 2]}] "u_part0 NW, u_part1 NE, u_part2 SW, u_part3 SE"
  # each pair side by side, no more than a channel apart, and on one strap grid
  set channel_centres {}
  foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    lassign [lindex $boxes $west] wx0 wy0 wx1 wy1
    lassign [lindex $boxes $east] ex0 ey0 ex1 ey1
    set names "[lindex $partitions $west] to [lindex $partitions $east]"
    set gap [expr {$ex0 - $wx1}]
    result channel [expr {$gap > 0 && $gap <= $channel + 0.01}] [format "%s: %.2f um, limit %.1f" $names $gap $channel]
    result channel_rows [expr {abs($wy0 - $ey0) < 0.01 && abs($wy1 - $ey1) < 0.01}] \
      [format "%s: bottoms at %.2f and %.2f um, tops at %.2f and %.2f um" $names $wy0 $ey0 $wy1 $ey1]
    set offset [expr {fmod($ex0 - $wx0, $strap_pitch)}]
    result channel_straps [expr {min($offset, $strap_pitch - $offset) < 0.01}] \
      [format "%s: %.2f um from west edge to west edge, strap pitch %.1f" $names [expr {$ex0 - $wx0}] $strap_pitch]
    lappend channel_centres [expr {($wx1 + $ex0) / 2}]
  }
  set band [expr {[lindex $north_west 1] - [lindex $south_west 3]}]
  result band [expr {abs($band - $band_height) <= $row_height}] [format "%.2f um between the partition rows" $band]
}

# the strip under each macro holds no other macro and is reserved for its neighbours
foreach entry $strips {
  lassign $entry pattern macro strip
  lassign $strip x0 y0 x1 y1
  set clear [expr {$x0 >= $core_x0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y0 >= $core_y0 - 1e-3 && $y1 <= $core_y1 + 1e-3}]
  foreach other $macros {
    if {$other ne $macro && [overlaps $strip [box_list [$other getBBox]]]} {
      set clear 0
    }
  }
  set reserved 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[overlaps $strip [box_list $box]] && abs([um [$box yMax]] - [um [$box yMin]] - $macro_strip) < 0.01} {
        set reserved 1
      }
    }
  }
  if {$stage eq "final"} {
    result macro_keepout $clear [format "%s strip %.1f x %.1f um clear of macros, its fence taken off before the tree" $pattern [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } else {
    result macro_keepout [expr {$clear && $reserved}] [format "%s strip %.1f x %.1f um clear and fenced" $pattern [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
}

# block pins by edge and layer
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set allowed [expr {$level eq "part" ? $power_pin_layer_part : "TopMetal2"}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $allowed} {
          lappend wrong_layer $name
        }
      }
    }
    continue
  }
  lassign [port_place $bterm] edge x y
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set low [string range [lindex $signal_layers 0] end end]
  set high [string range [lindex $signal_layers 1] end end]
  if {![regexp {^Metal([0-9])$} $layer -> number] || $number < $low || $number > $high} {
    lappend wrong_layer $name
  }
  set placed 0
  foreach group $pin_groups {
    if {$level eq "part"} {
      lassign $group from to patterns
      set group_edge $pin_edge
      set inside [expr {$x >= $from * $die_width - 1 && $x <= $to * $die_width + 1}]
    } else {
      # north and south pins stand at the mouth of the channel on their edge
      lassign $group group_edge patterns
      set inside 1
      if {$group_edge in {top bottom}} {
        set centre [lindex $channel_centres [expr {$group_edge eq "top" ? 0 : 1}]]
        set inside [expr {abs($x - $centre) <= $channel_pin_width / 2 + 0.01}]
      }
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set placed [expr {$edge eq $group_edge && $inside}]
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    lappend misplaced "$name ($edge)"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge or group, such as [lrange $misplaced 0 4]" : "all signal pins on their edges"}]
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? "wrong layer: [lsort -unique $wrong_layer]" : "signal pins on [join $signal_layers -], supply pins on their top layer"}]
result routing_layers [expr {$signal_layers eq {Metal2 Metal5}}] "signal routing on [join $signal_layers -]"

# scan chains, traced through the netlist and held to the report
# the next scan pin behind a net, through the buffers, delay cells and inverter
# pairs that repair added
proc sink_of {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {!$inverted && ($pin eq $::scan_data_pin || ($pin eq "D" && [$master getName] eq $::lockup_cell))} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate[0-9a-z]+)_} [$master getName] -> kind]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# the lockup latch that drives a scan output through its gate and buffers
proc final_latch {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::lockup_cell} {
          return $inst
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

set reported {}
set chain_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)} $line -> port length]} {
    dict set reported $port $length
  }
}
close $chain_file
result chain_count [expr {[dict size $reported] == $scan_chains}] "[dict size $reported] chains reported, $scan_chains wanted"

# at the top each chain continues into a partition, six chains a partition,
# so a block chain is the top's segment and that partition chain together
set part_lengths {}
if {[info exists scan_partition_chains]} {
  set part_file [open $::env(CHECK_PART_CHAINS)]
  foreach line [split [read $part_file] \n] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)} $line -> port length]} {
      dict set part_lengths $port $length
    }
  }
  close $part_file
  result part_chain_count [expr {[dict size $part_lengths] == $scan_partition_chains}] \
    "[dict size $part_lengths] partition chains reported, $scan_partition_chains wanted"
}

set traced {}
set block_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]
  set in_term [$block findBTerm "$scan_in_port\[$port\]"]
  set out_term [$block findBTerm "$scan_out_port\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    result chain_trace 0 "chain $port has no ports"
    continue
  }
  if {[info exists scan_partition_chains]} {
    set partition [lindex $partitions [expr {$port / $scan_partition_chains}]]
    set part_chain [expr {$port % $scan_partition_chains}]
    set end_term [[$block findInst $partition] findITerm "$scan_in_port\[$part_chain\]"]
    set end_name "$partition/$scan_in_port\[$part_chain\]"
    set end_net [expr {$end_term eq "NULL" ? "NULL" : [$end_term getNet]}]
  } else {
    set end_name "$scan_out_port\[$port\]"
    set end_net [$out_term getNet]
  }
  set final [expr {$end_net eq "NULL" ? "NULL" : [final_latch $end_net]}]
  set net [$in_term getNet]
  set count 0
  set last ""
  set ended 0
  while {$count < 1000000} {
    set iterm [sink_of $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set q_net [[$inst findITerm Q] getNet]
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      if {$inst eq $final} {
        set ended 1
        break
      }
    } else {
      incr count
      set last [plain_name $inst]
    }
    set net $q_net
  }
  set expected [expr {[dict exists $reported $port] ? [dict get $reported $port] : -1}]
  result chain_trace [expr {$ended && $count == $expected}] "chain $port: $count registers from $scan_in_port to the lockup before $end_name, report $expected"
  result chain_end [expr {$last ne "" && ![string match $synchronizer_first_stage $last]}] "chain $port ends on $last"
  lappend traced $count
  if {[info exists scan_partition_chains]} {
    if {[dict exists $part_lengths $part_chain]} {
      lappend block_lengths [expr {$count + [dict get $part_lengths $part_chain]}]
    } else {
      lappend block_lengths 0
    }
  } else {
    lappend block_lengths $count
  }
}
if {[llength $block_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$block_lengths]
  set longest [tcl::mathfunc::max {*}$block_lengths]
  result chain_balance [expr {$shortest > 0 && $longest <= $shortest * (1 + $chain_tolerance)}] "lengths $block_lengths"
}

if {$failed} {
  puts "floorplan check failed"
  exit 1
}
puts "floorplan check passed"
