# a level's LEF abstract against its routed DEF: the same pins, directions,
# supply pins and outline
source [file join [file dirname [info script]] result.tcl]

set design $::env(CHECK_DESIGN)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(CHECK_LEFS)] {
  read_lef $lef
}
read_lef $::env(CHECK_ABSTRACT)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  result "lef $design" 0 "$::env(CHECK_ABSTRACT) holds no macro $design"
  exit 1
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set die_size [list [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
set lef_size [list [expr {[$master getWidth] / double($lef_dbu)}] [expr {[$master getHeight] / double($lef_dbu)}]]
result "size $design" [expr {$die_size eq $lef_size}] "LEF $lef_size um, DEF $die_size um"
puts "size: [join $lef_size { }]"

# pins by name, with direction and use
set def_pins {}
foreach bterm [$block getBTerms] {
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}
set only_lef [lmap name [dict keys $lef_pins] {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
set only_def [lmap name [dict keys $def_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
result "pins $design" [expr {![llength $only_lef] && ![llength $only_def]}] \
  "[dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF, only in the LEF: [lrange $only_lef 0 4], only in the DEF: [lrange $only_def 0 4]"

set differing {}
dict for {name kinds} $lef_pins {
  if {[dict exists $def_pins $name] && [dict get $def_pins $name] ne $kinds} {
    lappend differing "$name (LEF $kinds, DEF [dict get $def_pins $name])"
  }
}
result "pin kinds $design" [expr {![llength $differing]}] "[llength $differing] pins differ in direction or use [lrange $differing 0 4]"

set supplies [lmap {name kinds} $lef_pins {expr {[lindex $kinds 1] in {POWER GROUND} ? "$name [lindex $kinds 1]" : [continue]}}]
result "supply pins $design" [expr {[llength $supplies] >= 2}] "[join $supplies {, }]"

# signal pin shapes: each LEF pin lies where the DEF's pin lies
set moved {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$mterm getName]]
  if {$bterm eq "NULL"} {
    continue
  }
  set lef_box [$mterm getBBox]
  set def_box [$bterm getBBox]
  set lef_corners [lmap value [list [$lef_box xMin] [$lef_box yMin] [$lef_box xMax] [$lef_box yMax]] {expr {$value / double($lef_dbu)}}]
  set def_corners [lmap value [list [expr {[$def_box xMin] - [$die xMin]}] [expr {[$def_box yMin] - [$die yMin]}] \
    [expr {[$def_box xMax] - [$die xMin]}] [expr {[$def_box yMax] - [$die yMin]}]] {expr {$value / double($dbu)}}]
  if {$lef_corners ne $def_corners} {
    lappend moved "[$mterm getName] (LEF $lef_corners, DEF $def_corners)"
  }
}
result "pin shapes $design" [expr {![llength $moved]}] "[llength $moved] signal pins lie elsewhere [lrange $moved 0 2]"

# obstructions
set obstructions [llength [$master getObstructions]]
result "obstructions $design" [expr {$obstructions > 0}] "$obstructions obstruction shapes"

if {$failed} {
  exit 1
}
