source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc find_one {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    puts "ERROR: $pattern matches [llength $cells] instances"
    exit 1
  }
  return [sta::sta_to_db_inst $cells]
}

# put an instance with its lower left corner at x y
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# registers on a macro's pins: its drivers and capture registers
proc macro_neighbours {macro} {
  set members {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential]} {
        lappend members $inst
      }
    }
  }
  return [lsort -unique $members]
}

proc make_strip {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "strip %s holds %d instances" $name [llength [$group getInsts]]]
}

if {$level eq "part"} {

  # outline from cell area, flops counted as their scan twins
  set scan_map [dict create {*}$scan_flops]
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[dict exists $scan_map [$master getName]]} {
      set twin [$db findMaster [dict get $scan_map [$master getName]]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set std_area [expr {$std_area + $area}]
  }
  set core_area [expr {($std_area * $placement_growth + $macro_area) / $target_utilization}]
  set die_width [expr {sqrt($core_area * $aspect_ratio) + 2 * $core_margin}]

  # width so that partitions one channel apart share the strap grid
  set die_width [expr {round(($die_width + $channel) / $strap_pitch) * $strap_pitch - $channel}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
  set die_height [expr {($rows + 2 * $core_margin_rows) * $row_height}]
  puts [format "outline %.2f x %.2f um, standard cells %.0f um2, macros %.0f um2" $die_width $die_height $std_area $macro_area]

  # a hardened outline stays put once the top is planned round it
  if {[info exists held_outline]} {
    lassign $held_outline die_width die_height
    puts [format "outline held at %.2f x %.2f um, %.1f%% of the core in cells and macros before placement" $die_width $die_height \
      [expr {100.0 * ($std_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin_rows * $row_height))}]]
  }

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin [expr {$core_margin_rows * $row_height}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin_rows * $row_height}]]

} else {

  set part_master [$db findMaster $partition_cell]
  set part_width [expr {[$part_master getWidth] / double($dbu)}]
  set part_height [expr {[$part_master getHeight] / double($dbu)}]
  set band_height [expr {round($band_height / $row_height) * $row_height}]
  set die_width [expr {2 * $edge_margin_x + 2 * $part_width + $channel}]
  set die_height [expr {2 * $edge_margin_y + 2 * $part_height + $band_height}]
  set band_bottom [expr {$edge_margin_y + $part_height}]
  set band_top [expr {$band_bottom + $band_height}]
  puts [format "outline %.2f x %.2f um, band %.2f to %.2f" $die_width $die_height $band_bottom $band_top]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $edge_margin_y [expr {$die_width - $core_margin}] [expr {$die_height - $edge_margin_y}]]

  # rows and the core only in the band
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $band_bottom] - 1 || [$box yMax] > [um $band_top] + 1} {
      odb::dbRow_destroy $row
    }
  }
  set band [odb::Rect]
  $band init [um $core_margin] [um $band_bottom] [um [expr {$die_width - $core_margin}]] [um $band_top]
  $block setCoreArea $band
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if {$level eq "part"} {

  # macro column on the north edge, each over its strip
  set top_edge $core_y1
  set strip_index 0
  foreach pattern $macro_column {
    set macro [find_one $pattern]
    set master [$macro getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [snap [expr {($die_width - $width) / 2}] $site_width $core_x0]
    set y [snap [expr {$top_edge - $height}] $row_height $core_y0]
    place_fixed $macro $x $y R0
    make_strip strip$strip_index $x [expr {$y - $macro_strip}] [expr {$x + $width}] $y [macro_neighbours $macro]
    set top_edge [expr {$y - $macro_strip}]
    incr strip_index
  }

  # pins on the south edge
  foreach group $pin_groups {
    lassign $group from to patterns
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names \
      -region $pin_edge:[expr {$from * $die_width}]-[expr {$to * $die_width}]
  }

} else {

  # partitions, the south pair mirrored so that all ports face the band
  set part_x [list $edge_margin_x [expr {$edge_margin_x + $part_width + $channel}]]
  foreach name $partitions x [concat $part_x $part_x] \
      y [list $band_top $band_top $edge_margin_y $edge_margin_y] \
      orient {R0 R0 MX MX} {
    place_fixed [find_one $name] $x $y $orient
  }

  # models beside the centre pin group, pins toward their partition
  set strap_origin [expr {$edge_margin_x + $strap_offset}]
  set strap_pair [expr {2 * $strap_width + $strap_spacing}]
  proc clear_of_straps {x} {
    set position [expr {fmod($x - $::strap_origin + 100 * $::strap_pitch, $::strap_pitch)}]
    return [expr {$position > $::strap_pair + $::macro_halo && $position < $::strap_pitch - $::macro_halo}]
  }
  set centre_from [expr {$part_width * [lindex $centre_pins 0]}]
  set centre_to [expr {$part_width * [lindex $centre_pins 1]}]
  set strip_index 0
  foreach entry $models {
    lassign $entry pattern partition side
    set macro [find_one $pattern]
    set master [$macro getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set part_box [[find_one $partition] getBBox]
    set part_x0 [expr {[$part_box xMin] / double($dbu)}]
    if {$side eq "west"} {
      set x [expr {$part_x0 + $centre_from - $model_gap - $width}]
      set step [expr {-$site_width}]
    } else {
      set x [expr {$part_x0 + $centre_to + $model_gap}]
      set step $site_width
    }
    set x [snap $x $site_width $core_x0]
    # the macro grid's Metal5 straps end at the macro's sides, and where a
    # TopMetal1 strap pair covers such an end its vias are cut short, so the
    # sides move outward until they clear the pairs
    while {![clear_of_straps [expr {$x - $macro_halo}]] || ![clear_of_straps [expr {$x + $width + $macro_halo}]]} {
      set x [expr {$x + $step}]
    }
    if {[$part_box yMin] / double($dbu) > $band_bottom} {
      set y [snap [expr {$band_top - $model_channel - $macro_strip - $height}] $row_height $core_y0]
      place_fixed $macro $x $y MX
      set strip [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $macro_strip}]]
    } else {
      set y [expr {$core_y0 + ceil(($band_bottom + $model_channel + $macro_strip - $core_y0) / $row_height - 1e-9) * $row_height}]
      place_fixed $macro $x $y R0
      set strip [list $x [expr {$y - $macro_strip}] [expr {$x + $width}] $y]
    }
    make_strip strip$strip_index {*}$strip [macro_neighbours $macro]
    incr strip_index
  }

  # block pins; north and south ones at the channels
  set channel_centre [expr {$edge_margin_x + $part_width + $channel / 2}]
  foreach group $pin_groups {
    lassign $group edge patterns
    if {$edge eq "left" || $edge eq "right"} {
      set range [list $band_bottom $band_top]
    } else {
      set range [list [expr {$channel_centre - $channel_pin_width / 2}] [expr {$channel_centre + $channel_pin_width / 2}]]
    }
    set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:[join $range -]
  }
}

# every signal port belongs to a group
set grouped {}
foreach group $pin_groups {
  set grouped [concat $grouped [port_names [lindex $group end]]]
}
foreach port [port_names *] {
  if {[lsearch -exact $grouped $port] < 0} {
    puts "ERROR: port $port is in no pin group"
    exit 1
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.96 -corner_avoidance 20

# rows clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_row_gap

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
report_design_area
