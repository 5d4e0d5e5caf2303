# ==============================================================================
# mutants.mk: equivalence proofs of surviving mutants
# ==============================================================================

MUTANTS     := 16 28
MUTANT_OUT  ?= $(CI_OUT)/mutants
MUTANT_WALL ?= 1800

.PHONY: mutant-proofs $(MUTANTS:%=mutant-proof-%)

mutant-proofs: $(MUTANTS:%=mutant-proof-%)

# ------------------------------------------------------------------------------
# Mutated RTL and its netlist
# ------------------------------------------------------------------------------

$(MUTANT_OUT)/%/gva/1_synth.v: scripts/mutants/%.patch $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
	rm -rf $(MUTANT_OUT)/$*
	mkdir -p $(MUTANT_OUT)/$*/gva
	cp -r rtl $(MUTANT_OUT)/$*/rtl
	patch -p1 -d $(MUTANT_OUT)/$* < $<
	$(SYNTH) $(MUTANT_OUT)/$*/gva $(RTL_FILES:%=$(MUTANT_OUT)/$*/%) > $(MUTANT_OUT)/$*/gva/1_synth.log 2>&1

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Each mutant is proved both ways: its netlist against the released RTL, and the released netlist against
# the mutated RTL. Both run before the target fails, so that one call gives every verdict.
EQUIV_FUNCTIONAL = --top gva $(EQUIV_LIBS:%=--lib %) --clock clk --clock clk_axil \
                   --hold scan_en=0 --hold test_mode=0 --remove scan_out --wall $(MUTANT_WALL) --threads $(THREADS)

$(MUTANTS:%=mutant-proof-%): mutant-proof-%: $(MUTANT_OUT)/%/gva/1_synth.v $(RESULTS)/1_synth.v
	@status=0; \
	$(EQUIV) --work $(MUTANT_OUT)/$*/equiv-mutant --netlist $< --stages $(MUTANT_OUT)/$*/gva/stages \
	    $(EQUIV_FUNCTIONAL) $(RTL_FILES) || status=1; \
	$(EQUIV) --work $(MUTANT_OUT)/$*/equiv-release --netlist $(RESULTS)/1_synth.v --stages $(RESULTS)/stages \
	    $(EQUIV_FUNCTIONAL) $(RTL_FILES:%=$(MUTANT_OUT)/$*/%) || status=1; \
	exit $$status
