# ==============================================================================
# mutants.mk: equivalence proofs of surviving mutants
# ==============================================================================

MUTANTS     := 10 16 26 28 90 92 100 108
MUTANT_OUT  ?= $(CI_OUT)/mutants
MUTANT_WALL ?= 1800

.PHONY: mutant-proofs $(MUTANTS:%=mutant-proof-%)

mutant-proofs: $(MUTANTS:%=mutant-proof-%)

# ------------------------------------------------------------------------------
# Design units
# ------------------------------------------------------------------------------

# Where the whole design is left undecided, the mutant is also proved on the smallest unit that holds
# it, with the unit's parameters. The unit's ports are its only path to the rest of gva, but a unit
# proof drives them with every input sequence, also with those that the rest of gva never gives.
MUTANT_UNIT_16        := gva_payload_fifo
MUTANT_PARAMETERS_16  := PORT=5
MUTANT_UNIT_26        := gva_payload_fifo
MUTANT_PARAMETERS_26  := PORT=7
MUTANT_UNIT_90        := gva_payload_fifo
MUTANT_PARAMETERS_90  := PORT=5
MUTANT_UNIT_108       := gva_packer
MUTANT_PARAMETERS_108 :=

MUTANT_UNITS := $(foreach mutant,$(MUTANTS),$(if $(MUTANT_UNIT_$(mutant)),$(mutant)))

.PHONY: $(MUTANT_UNITS:%=mutant-unit-proof-%)

# ------------------------------------------------------------------------------
# Mutated RTL and netlists
# ------------------------------------------------------------------------------

.PRECIOUS: $(MUTANT_OUT)/%/rtl/patched

$(MUTANT_OUT)/%/rtl/patched: scripts/mutants/%.patch $(RTL_FILES)
	rm -rf $(MUTANT_OUT)/$*
	mkdir -p $(MUTANT_OUT)/$*
	cp -r rtl $(MUTANT_OUT)/$*/rtl
	patch -p1 -d $(MUTANT_OUT)/$* < $<
	touch $@

$(MUTANT_OUT)/%/gva/1_synth.v: $(MUTANT_OUT)/%/rtl/patched tools/synth.tcl $(CONSTRAINTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) $(@D) $(RTL_FILES:%=$(MUTANT_OUT)/$*/%) > $(@D)/1_synth.log 2>&1

$(MUTANT_OUT)/%/unit/1_synth.v: $(MUTANT_OUT)/%/rtl/patched tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	GVA_TOP=$(MUTANT_UNIT_$*) GVA_PARAMETERS='$(MUTANT_PARAMETERS_$*)' \
	    $(SYNTH) $(@D) $(RTL_FILES:%=$(MUTANT_OUT)/$*/%) > $(@D)/1_synth.log 2>&1

$(MUTANT_OUT)/%/unit-release/1_synth.v: $(RTL_FILES) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	GVA_TOP=$(MUTANT_UNIT_$*) GVA_PARAMETERS='$(MUTANT_PARAMETERS_$*)' \
	    $(SYNTH) $(@D) $(RTL_FILES) > $(@D)/1_synth.log 2>&1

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

# Units have a single clock and no scan outputs.
EQUIV_UNIT = --top $(MUTANT_UNIT_$*) $(MUTANT_PARAMETERS_$*:%=--parameter %) $(EQUIV_LIBS:%=--lib %) \
             --clock clk --hold scan_en=0 --wall $(MUTANT_WALL) --threads $(THREADS)

$(MUTANT_UNITS:%=mutant-unit-proof-%): mutant-unit-proof-%: $(MUTANT_OUT)/%/unit/1_synth.v \
                                                           $(MUTANT_OUT)/%/unit-release/1_synth.v
	@status=0; \
	$(EQUIV) --work $(MUTANT_OUT)/$*/unit-equiv-mutant --netlist $< --stages $(MUTANT_OUT)/$*/unit/stages \
	    $(EQUIV_UNIT) $(RTL_FILES) || status=1; \
	$(EQUIV) --work $(MUTANT_OUT)/$*/unit-equiv-release --netlist $(word 2,$^) \
	    --stages $(MUTANT_OUT)/$*/unit-release/stages $(EQUIV_UNIT) $(RTL_FILES:%=$(MUTANT_OUT)/$*/%) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Open-tool proofs
# ------------------------------------------------------------------------------

# These stand in where the equivalence checker ended undecided, on gva and on the unit, or where its
# unit proof found only sequences that gva never gives. A payload FIFO's free pointer is assumed to
# move only with free_valid, which the packer's own proof shows, so the FIFO proof holds inside gva.
MUTANT_OPEN           := 26 90 108
MUTANT_ENVIRONMENT_26 := scripts/mutants/free_environment.sv
MUTANT_ENVIRONMENT_90 := scripts/mutants/free_environment.sv

.PHONY: mutant-open-proofs mutant-free-guarantee mutant-open-proof-16 $(MUTANT_OPEN:%=mutant-open-proof-%)

mutant-open-proofs: $(MUTANT_OPEN:%=mutant-open-proof-%)

mutant-free-guarantee:
	python3 -B scripts/mutant_miter.py --work $(MUTANT_OUT)/free-guarantee --top gva_packer \
	    --guarantee scripts/mutants/free_guarantee.sv --released $(RTL_FILES)

$(MUTANT_OPEN:%=mutant-open-proof-%): mutant-open-proof-%: $(MUTANT_OUT)/%/rtl/patched
	python3 -B scripts/mutant_miter.py --work $(MUTANT_OUT)/$*/open --top $(MUTANT_UNIT_$*) \
	    $(MUTANT_PARAMETERS_$*:%=--parameter %) $(MUTANT_ENVIRONMENT_$*:%=--environment %) --hold scan_en=0 \
	    --released $(RTL_FILES) --mutated $(RTL_FILES:%=$(MUTANT_OUT)/$*/%)

mutant-open-proof-26 mutant-open-proof-90: mutant-free-guarantee

# Mutant 16 changes port 5's read data only in cycles without a count, which the packer should not
# read. The FIFO is proved with its read data masked in those cycles, and the packer is to give the
# same outputs whether that port's data is masked or not. The packer half is not yet decided, so
# this proof stays out of mutant-open-proofs.
VIEW_FILES  = $(RTL_FILES) scripts/mutants/data_view.sv

mutant-open-proof-16: $(MUTANT_OUT)/16/rtl/patched
	@status=0; \
	python3 -B scripts/mutant_miter.py --work $(MUTANT_OUT)/16/open --top gva_fifo_view --parameter PORT=5 \
	    --hold scan_en=0 --released $(VIEW_FILES) \
	    --mutated $(RTL_FILES:%=$(MUTANT_OUT)/16/%) scripts/mutants/data_view.sv || status=1; \
	python3 -B scripts/mutant_miter.py --work $(MUTANT_OUT)/16/mask-guarantee --top gva_packer_view \
	    --parameter PORT=5 --gate-parameter MASK=0 --hold scan_en=0 --released $(VIEW_FILES) \
	    --mutated $(VIEW_FILES) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# Mutant 97 drops port 6's older free, so that port's frees wait for the packet's last segment, which
# only a run that stalls pay_* behind that port shows. The run free_segments over FREE_SEEDS must fail
# with the fault on each port in turn.
FREE_SEEDS ?= $(shell seq 1 16)

.PHONY: mutant-test-97 bench-free-seeds

mutant-test-97: $(MUTANT_OUT)/97/rtl/patched
	bash scripts/mutant_seeds.sh $(MUTANT_OUT)/97 "$(FREE_SEEDS)"

# The same seeds on the RTL
bench-free-seeds:
	BENCH_OUT=$(CI_OUT)/bench-free-seeds BENCH_RUNS="$(subst ; +,;+,$(foreach seed,$(FREE_SEEDS),+test=free_segments +seed=$(seed);))" \
	    bash scripts/run_bench.sh
