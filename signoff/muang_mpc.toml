include = ["signoff/muang_mpc.limits.toml", "signoff/muang_mpc.common.toml"]
design = "design.json"

[files]
synth = "build/top/synth/muang_mpc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
