# the seed sweep's runs: one thread each, because several run side by side,
# and the simulator's own seed along with the bench's, because the top bench's
# +seed reseeds only the process that reads it
SWEEP_SIM_OPTIONS = --threads 1 --build-threads 1
sweep_seed = --seed $(1)
