# mutants of release 2.0 drawn only on the units whose logic release 2.0 changed
# and on the level's top module, which sign-off cannot keep
# (mpc_bist_collar, mpc_loop_filter, mpc_mp_state, mpc_shape_reader, mpc_sram_256x64, mpc_sram_512x64); every other module is kept as written
include = ["signoff/mpc_part.toml"]

[[mutants.keep]]
module = "mpc_cg"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_lockup"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_skid"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_sram_512x32"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_sync2"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_back"
reason = "only a port connection changed in release 2.0"

[[mutants.keep]]
module = "mpc_cordic"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_divider"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_dump_banks"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_dump_fifo"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_fit_select"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_front"
reason = "only a port connection changed in release 2.0"

[[mutants.keep]]
module = "mpc_lane"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_part_regs"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_part_reset"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_post"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_sequencer"
reason = "unchanged in release 2.0"

[[mutants.keep]]
module = "mpc_tap_mux"
reason = "unchanged in release 2.0"
