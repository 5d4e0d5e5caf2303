# ==============================================================================
# tools.mk: synthesis and layout commands
# ==============================================================================

SYNTH         = gatesyn tools/synth.tcl
PNR           = laypnr -exit
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null)
