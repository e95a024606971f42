source $::env(FLOW_DIR)/load.tcl

set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the strap grid counts from the die origin, so every level and placement shares it
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set grid_origin $strap_offset
if {$level eq "top"} {
  set part_box [[sta::sta_to_db_inst [get_cells [lindex $partitions 0]]] getBBox]
  set grid_origin [expr {[$part_box xMin] / double($dbu) + $strap_offset}]
}
set offset [expr {fmod($grid_origin - $core_x0 + 100 * $strap_pitch, $strap_pitch)}]

# rails and TopMetal1 straps
if {$level eq "part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer_part
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply pins, up to the TopMetal1 straps
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

if {$level eq "top"} {

  # TopVia2 array filling a crossing of TopMetal1 and TopMetal2, by the cut rules of the technology LEF
  set via_layer [$tech findLayer TopVia2]
  set lower_layer [$tech findLayer TopMetal1]
  set upper_layer [$tech findLayer TopMetal2]
  set cut 0.9
  set cut_space 1.06
  set enclosure 0.5
  proc via_array {swire x0 y0 x1 y1} {
    set pitch [expr {$::cut + $::cut_space}]
    set columns [expr {int(floor(($x1 - $x0 - 2 * $::enclosure + $::cut_space) / $pitch))}]
    set rows [expr {int(floor(($y1 - $y0 - 2 * $::enclosure + $::cut_space) / $pitch))}]
    if {$columns < 1 || $rows < 1} {
      return
    }
    set name "topvia2_${columns}x${rows}"
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $::block $name]
      set params [odb::dbViaParams]
      $params setBottomLayer $::lower_layer
      $params setCutLayer $::via_layer
      $params setTopLayer $::upper_layer
      $params setXCutSize [um $::cut]
      $params setYCutSize [um $::cut]
      $params setXCutSpacing [um $::cut_space]
      $params setYCutSpacing [um $::cut_space]
      foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
        $params set$side [um $::enclosure]
      }
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] STRIPE
  }

  proc stripe_wire {net} {
    set wires [$net getSWires]
    if {[llength $wires] > 0} {
      return [lindex $wires 0]
    }
    return [odb::dbSWire_create $net ROUTED]
  }

  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]

  # TopMetal1 shapes below: partition supply pins and the band's straps
  set lower {}
  foreach name $partitions {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach net_name {VDD VSS} {
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          lappend lower [list $net_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  foreach {net_name net} $nets {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend lower [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # bars along the north and south edges
  set bars {}
  set edge_gap $bar_edge_gap
  foreach net_name {VDD VSS} index {0 1} {
    set inner [expr {$edge_gap + $index * ($bar_width + $bar_spacing)}]
    lappend bars [list $net_name $inner [expr {$inner + $bar_width}]]
    lappend bars [list $net_name [expr {$die_height - $inner - $bar_width}] [expr {$die_height - $inner}]]
  }

  # TopMetal2 straps over the TopMetal1 straps of the grid
  set straps {}
  foreach shape $lower {
    lassign $shape net_name x0 y0 x1 y1
    if {$y1 - $y0 > [um $strap_least_length]} {
      dict set straps "$x0 $x1" $net_name
    }
  }
  foreach key [lsort -integer -index 0 [dict keys $straps]] {
    lassign $key x0 x1
    set net_name [dict get $straps $key]
    set wire [stripe_wire [dict get $nets $net_name]]
    odb::dbSBox_create $wire $upper_layer $x0 0 $x1 [$die yMax] STRIPE
  }
  foreach bar $bars {
    lassign $bar net_name y0 y1
    set wire [stripe_wire [dict get $nets $net_name]]
    odb::dbSBox_create $wire $lower_layer [um $edge_gap] [um $y0] [expr {[$die xMax] - [um $edge_gap]}] [um $y1] STRIPE
  }

  # vias wherever a TopMetal2 strap crosses TopMetal1 of its own net
  set via_count 0
  foreach key [dict keys $straps] {
    lassign $key sx0 sx1
    set net_name [dict get $straps $key]
    set wire [stripe_wire [dict get $nets $net_name]]
    foreach shape $lower {
      lassign $shape shape_net x0 y0 x1 y1
      if {$shape_net eq $net_name && $x0 < $sx1 && $x1 > $sx0} {
        via_array $wire [expr {max($x0, $sx0) / double($dbu)}] [expr {$y0 / double($dbu)}] \
          [expr {min($x1, $sx1) / double($dbu)}] [expr {$y1 / double($dbu)}]
        incr via_count
      }
    }
    foreach bar $bars {
      lassign $bar bar_net y0 y1
      if {$bar_net eq $net_name} {
        via_array $wire [expr {$sx0 / double($dbu)}] $y0 [expr {$sx1 / double($dbu)}] $y1
        incr via_count
      }
    }
  }

  # supply taps: three straps of each rail end in pins at both edges
  foreach net_name {VDD VSS} {
    set net [dict get $nets $net_name]
    set own {}
    foreach key [lsort -integer -index 0 [dict keys $straps]] {
      if {[dict get $straps $key] eq $net_name} {
        lappend own $key
      }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set reach [um [expr {$edge_gap + 2 * ($bar_width + $bar_spacing)}]]
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      lassign [lindex $own [expr {int(($tap + 0.5) * [llength $own] / $taps_per_edge)}]] x0 x1
      foreach span [list [list 0 $reach] [list [expr {[$die yMax] - $reach}] [$die yMax]]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $upper_layer $x0 [lindex $span 0] $x1 [lindex $span 1]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts [format "TopMetal2 straps %d, TopVia2 arrays %d" [dict size $straps] $via_count]
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
