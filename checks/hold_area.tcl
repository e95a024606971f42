source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

source [file join [file dirname [info script]] result.tcl]

foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    result input 0 "$file cannot be read"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repair_timing names each buffer that it adds for hold holdN, and nothing
# else in the flow takes that name
set hold_name {^hold[0-9]+$}
set spare_name {^spare_[0-9]+_}

# standard cells without fill, as the flow counts them
set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp $hold_name [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[regexp $spare_name [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
if {$cells == 0} {
  result "hold area $::env(LEVEL)" 0 "no standard cell in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
result "hold area $::env(LEVEL)" [expr {$share <= $hold_area_limit}] \
  [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 in %d cells (%d spare cells and their ties, %.0f um2), limit %.0f%%; read %s" \
    $hold_cells $hold_area [expr {100 * $share}] $cell_area $cells $spare_cells $spare_area [expr {100 * $hold_area_limit}] $::env(CHECK_DEF)]
if {$failed} {
  puts "hold area check failed"
  exit 1
}
puts "hold area check passed"
