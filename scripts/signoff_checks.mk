# ==============================================================================
# signoff_checks.mk: clock, trunk and supply EM checks on the final layout
# ==============================================================================

LAYOUT       ?= build/gva
SIGNOFF_OUT  ?= build/signoff/gva
CHECK_DEF    ?= $(LAYOUT)/6_final.def
PARASITICS   ?= $(SIGNOFF_OUT)/parasitics
IR_DIR       ?= $(SIGNOFF_OUT)/ir
CHECK_LOGS   ?= build/checks/signoff
CLOCK_CORNERS := slow typ fast
OPENROAD     ?= openroad

.PHONY: check-clock check-trunk check-em

# One timer session a corner, run side by side. Every corner reports before the target fails.
check-clock:
	@mkdir -p $(CHECK_LOGS)
	@pids=""; \
	for corner in $(CLOCK_CORNERS); do \
	    GVA_DEF=$(CHECK_DEF) GVA_CORNER=$$corner GVA_PARASITICS=$(PARASITICS) \
	        $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_clock.tcl > $(CHECK_LOGS)/clock_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(CLOCK_CORNERS); do grep -v '^\[INFO' $(CHECK_LOGS)/clock_$$corner.log; echo; done; \
	exit $$status

check-trunk:
	@mkdir -p $(CHECK_LOGS)
	GVA_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_trunk.tcl \
	    > $(CHECK_LOGS)/trunk.log 2>&1; status=$$?; grep -v '^\[INFO' $(CHECK_LOGS)/trunk.log; exit $$status

check-em:
	python3 -B scripts/check_em.py --ir $(IR_DIR) --def $(CHECK_DEF)
