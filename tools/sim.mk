# ==============================================================================
# sim.mk: simulator command of the checks
# ==============================================================================

# Words of the wrapper: file list, top module, build folder, then plusargs.
SIM_RUN := tools/sim_run.sh
