# release 1.2: release 1.1's routed top with the BIST start change, made by
# rewiring spare cells (Muang-MPC engineering change of release 1.2)
include = ["signoff/muang_mpc.limits.toml", "signoff/muang_mpc.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/muang_mpc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# a metal-only change: every cell, fill and pin of release 1.1 stays, and
# the tree's cells and sinks with it; the nine nets that gain or lose a pin
# are routed again on Metal1 to Metal5, so the layers above stay as they were
[frozen]
start = "build/top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change ties ten reset pins to a spare high tie and puts a spare AND-OR gate in front of one flop, all on the signal layers"

# the start synchronizer's flops keep release 1.1's cells, which store the
# request inverted; with no reset left in the RTL the comparison cannot pair
# their polarity, so what they feed rests on the random runs here, and make
# equiv-eco proves the routed netlist equal to the patched RTL
[[retimed]]
registers = ["u_ctrl.u_bist_seq.u_req_sync.*"]
reason = "inverted storage kept from release 1.1's synchronizer cells, paired by the project's equivalence proof of the routed netlist"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# area recovery of release 1.1: at least 15% below release 1.0 (run so_top4),
# and the area by the budget of doc/plan.rst (section Size), which promises
# 141,300 um2 of the top's 411,800; synthesized standard-cell area, which
# sign-off does not report, is held to 270,500 um2 by the synthesis report
[[goal]]
figure = "synth_cells"
max = 20300

[[goal]]
figure = "placed_cells"
max = 27667

# placed standard-cell area of release 1.0 less the budget's 34.3%
[[goal]]
figure = "cell_area_um2"
max = 365800

# logic cells of all levels, four partitions and the top
[[goal]]
figure = "all_levels_cells"
max = 126620
