# ==============================================================================
# signoff_checks.mk: clock, trunk and supply checks on the final layout
# ==============================================================================

LAYOUT       ?= build/gva
SIGNOFF_OUT  ?= build/signoff/gva
CHECK_DEF    ?= $(LAYOUT)/6_final.def
PARASITICS   ?= $(SIGNOFF_OUT)/parasitics
IR_DIR       ?= $(SIGNOFF_OUT)/ir
CHECK_LOGS   ?= build/checks/signoff
REPORTS      ?= $(LAYOUT)/reports
CLOCK_CORNERS := slow typ fast
OPENROAD     ?= openroad

.PHONY: check-clock check-trunk check-em em-report ir-report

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

# Both clocks' trunks. Each clock reports before the target fails.
TRUNK_CLOCKS ?= clk clk_axil

check-trunk:
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	for clock in $(TRUNK_CLOCKS); do \
	    GVA_DEF=$(CHECK_DEF) GVA_CLOCK_PORT=$$clock $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_trunk.tcl \
	        > $(CHECK_LOGS)/trunk_$$clock.log 2>&1 || status=1; \
	    grep -v '^\[INFO' $(CHECK_LOGS)/trunk_$$clock.log; \
	done; \
	exit $$status

# Supply reports at the workload, from the sign-off command's solver output. The EM check writes the worst
# segments of each layer as it runs, so em-report is the same run.
check-em:
	@mkdir -p $(REPORTS)
	python3 -B scripts/check_em.py --ir $(IR_DIR) --def $(CHECK_DEF) --report $(REPORTS)/supply_em.txt

em-report: check-em

ir-report:
	@mkdir -p $(REPORTS)
	python3 -B scripts/ir_report.py --ir $(IR_DIR) --def $(CHECK_DEF) \
	    --map $(REPORTS)/ir_map.png --output $(REPORTS)/ir_drop.txt
