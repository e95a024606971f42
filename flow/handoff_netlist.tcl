source $::env(FLOW_DIR)/load.tcl

set stem $::env(HANDOFF_STEM)

# the logical netlist keeps tie cells and antenna diodes, whose pins the
# parasitics name, and leaves out fill and decap cells, which have no signal pin
set physical $fill_cells
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd ${stem}_pg.v
