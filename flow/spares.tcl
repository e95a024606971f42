# spare cells for metal-only changes
# clusters of gates and a scan flop with their own tie cells, named
# spare_<cluster>_<kind>, spread over the rows away from macros and blocks

set spare_kinds [dict create {*}$spare_cluster]
set spare_per_cluster 0
dict for {kind entry} $spare_kinds {
  incr spare_per_cluster
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *TAP* [$master getType]]} {
    incr logic_cells
  }
}
set spare_clusters [expr {max(1, int(round($logic_cells * $spare_share / $spare_per_cluster)))}]

# candidate places: row points clear of every macro and block by a margin
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {int($spare_keepout * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set step [expr {int($spare_grid * $dbu)}]
set width [expr {int($spare_cluster_width * $dbu)}]
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x + $width < [$box xMax]} {incr x $step} {
    set y [$box yMin]
    set clear 1
    foreach area $keepouts {
      lassign $area x0 y0 x1 y1
      if {$x + $width > $x0 && $x < $x1 && $y + [$box dy] > $y0 && $y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear && ($y - [$core yMin]) % $step < [$box dy]} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] < $spare_clusters} {
  puts "ERROR: spare cells: [llength $candidates] free places for $spare_clusters clusters"
  exit 1
}

# clusters spread evenly over the free rows: k-means over the candidate
# places, started from every n-th of them, then each centre moved onto the
# nearest candidate
set count [llength $candidates]
set centres {}
for {set index 0} {$index < $spare_clusters} {incr index} {
  lappend centres [lindex $candidates [expr {($index * $count + $count / 2) / $spare_clusters}]]
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $spare_clusters {0.0 0.0 0}]
  foreach point $candidates {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $sums $best] sx sy n
    lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  }
  set moved {}
  foreach centre $centres sum $sums {
    lassign $sum sx sy n
    lappend moved [expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
  }
  set centres $moved
}
set chosen {}
foreach centre $centres {
  lassign $centre cx cy
  set best {}
  set best_distance Inf
  foreach point $candidates {
    lassign $point x y
    set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$distance < $best_distance && $point ni $chosen} {
      set best $point
      set best_distance $distance
    }
  }
  lappend chosen $best
}

# the flops hang on the clock net, where the tree builder reaches them
set spare_clock [[$block findBTerm $spare_clock_port] getNet]
set spare_count 0
set cluster 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $point x y
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  foreach {name tie net} [list tielo $spare_tie_low $low tiehi $spare_tie_high $high] {
    set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] ${prefix}_$name]
    [$inst findITerm [lindex $tie 1]] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells ${prefix}_$name]
  }
  set offset 0
  dict for {kind entry} $spare_kinds {
    lassign $entry master_name high_pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq $spare_clock_pin} {
        [$inst findITerm $pin] connect $spare_clock
      } elseif {$pin in $high_pins} {
        [$inst findITerm $pin] connect $high
      } else {
        [$inst findITerm $pin] connect $low
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {$kind ni $spare_free_kinds} {
      set_dont_touch [get_cells ${prefix}_$kind]
    }
    incr spare_count
  }
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
  incr cluster
}
global_connect
puts "spare cells: $spare_count in $cluster clusters of $spare_per_cluster, for $logic_cells cells"
