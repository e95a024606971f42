source $::env(FLOW_DIR)/load.tcl

write_verilog $::env(STAGE_OUTPUT)

# copy for the equivalence check, without the scan outputs, which the RTL
# drives from its lockup latches before the chains are stitched
set removed {}
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    lappend removed [$bterm getName]
    odb::dbBTerm_destroy $bterm
  }
}
puts "netlist: [llength $removed] scan outputs taken off the copy"
write_verilog $::env(NETLIST_COPY)
