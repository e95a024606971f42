source $::env(FLOW_DIR)/load.tcl

write_verilog $::env(STAGE_OUTPUT)

# copy for the equivalence check without the scan outputs, since the stitched
# chains change what they carry
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: $removed scan outputs taken off the copy"
write_verilog $::env(NETLIST_COPY)
