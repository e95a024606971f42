source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CORNER)
set key [string toupper $corner]
foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key) $::env(BLOCK_LIBS_$key)] {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  write_verilog -remove_cells $fill_cells $::env(CHECK_NETLIST)
}

# a routed layout is extracted, and a placed one only gets estimates from the
# same rules, which the log says
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  write_spef $::env(CHECK_SPEF)
  set kind extracted
  puts "parasitics: $::env(CHECK_LAYOUT) extracted with $::env(CHECK_RULES) for the $corner corner"
} else {
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $::env(CHECK_RULES)
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  set kind estimated
  puts "parasitics: $::env(CHECK_LAYOUT) is not routed, so its parasitics are estimated from the placement with $::env(CHECK_RULES) for the $corner corner"
}
set handle [open [file rootname $::env(CHECK_SPEF)].kind w]
puts $handle $kind
close $handle
