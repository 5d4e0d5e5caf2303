# ==============================================================================
# ci.mk: tool check, sign-off runs and placement checks
# ==============================================================================

include tools/ci.mk

RESULTS        ?= build/gva
CI_OUT         ?= build
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/gva.toml
EQUIV_WALL     ?= 300

KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

EQUIV_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: tools-check test coverage mutants check-place equiv-place early

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

tools-check:
	bash scripts/tools_check.sh $(TOOL_COMMANDS)

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

# A run with --only or --early gets its own folder, since every run empties its folder first.
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/signoff-ci -j $(THREADS)

# Line and branch coverage of all bench runs together, at least 90% of each.
coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(CI_OUT)/signoff-coverage -j $(THREADS)

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(CI_OUT)/signoff-mutants -j $(THREADS)

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(CI_OUT)/signoff-early -j $(THREADS)

# ------------------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------------------

# The placement stage fails on faults that the flow's own checks let pass: macros that are unfixed or off
# the grid, and supply pins left off their nets.
place: check-place

check-place: $(RESULTS)/3_place.odb
	@mkdir -p $(LOGS)
	$(PNR) scripts/check_place.tcl > $(LOGS)/3_place_check.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|PLACEMENT|Error)' $(LOGS)/3_place_check.log; exit $$status

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb scripts/write_netlist.tcl
	GVA_DATABASE=$< GVA_NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(LOGS)/3_place_netlist.log 2>&1

# Functional mode: scan and test held off, scan outputs left out of both designs.
equiv-place: $(RESULTS)/3_place.v $(RESULTS)/1_synth.v
	$(EQUIV) --work $(CI_OUT)/equiv-place --netlist $< --stages $(RESULTS)/stages --top gva \
	    $(EQUIV_LIBS:%=--lib %) --clock clk --clock clk_axil --hold scan_en=0 --hold test_mode=0 \
	    --remove scan_out --wall $(EQUIV_WALL) --threads $(THREADS) $(RTL_FILES)
