source $::env(FLOW_DIR)/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_key [string toupper $corner]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_$corner_key) $::env(MACRO_LIBS_$corner_key) $::env(BLOCK_LIBS_$corner_key)] {
  read_liberty $lib
}

if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $design
} else {
  read_db $::env(STAGE_INPUT)
}
set_dont_use $::env(PNR_DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a constraint that matches nothing stops the stage
set MODE $::env(MODE)
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
if {[regexp {STA-03(49|50|51|52|66|67)|STA-0471|not found} $sdc_messages]} {
  puts "ERROR: $::env(SDC_FILE) names objects that do not exist in $design"
  exit 1
}
source $platform_dir/setRC.tcl
