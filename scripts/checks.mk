# ==============================================================================
# checks.mk: scan shift and reset checks
# ==============================================================================

include tools/sim.mk

RESULTS ?= build/gva
CHECKS  ?= build/checks
NETLIST ?=

.PHONY: scan-check reset-check

# NETLIST names a Verilog netlist or a DEF. Left empty, the newest one under RESULTS with stitched
# chains is taken.
scan-check:
	python3 -B scripts/scan_shift.py $(NETLIST) --results $(RESULTS) --work $(CHECKS)/scan \
	    --simulator "$(SIM_RUN)"

reset-check:
	python3 -B scripts/reset_check.py rtl $(or $(NETLIST),netlist) --results $(RESULTS) --work $(CHECKS)/reset \
	    --simulator "$(SIM_RUN)"
