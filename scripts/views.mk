# ==============================================================================
# views.mk: hand-off views for the chip
# ==============================================================================

VIEWS         := $(RESULTS)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func shift mbist
VIEW_SCRIPTS  := flow/views.tcl scripts/insertion_delay.tcl scripts/port_timing.tcl
PIN_TABLE     := doc/integration_pins.rst

.PHONY: views pin-table spare-table

views: $(VIEWS)/gva.gds $(VIEWS)/gva.lef $(VIEWS)/gva.v $(VIEWS)/gva_sim.v \
       $(VIEW_CORNERS:%=$(VIEWS)/gva_%.lib) $(VIEW_MODES:%=$(VIEWS)/gva_%.sdc) \
       $(VIEWS)/insertion_delay.rst $(VIEWS)/compare.rst

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# TopMetal2 (GDS layer 134) belongs to the chip.
$(VIEWS)/gva.gds: $(RESULTS)/6_final.gds scripts/check_gds_layers.py
	@mkdir -p $(VIEWS)
	python3 -B scripts/check_gds_layers.py $< --layer 134 --name TopMetal2
	cp $< $@

# ------------------------------------------------------------------------------
# Timing models, parasitics, abstract and netlists
# ------------------------------------------------------------------------------

# One session a corner. The slow one also writes the abstract and the netlists.
$(VIEWS)/gva_%.lib: $(RESULTS)/6_final.odb $(VIEW_SCRIPTS) $(FLOW_COMMON)
	@mkdir -p $(VIEWS) $(LOGS)
	GVA_VIEW_CORNER=$* $(PNR) flow/views.tcl > $(LOGS)/views_$*.log 2>&1

$(VIEWS)/gva_%.spef: $(VIEWS)/gva_%.lib ;
$(VIEWS)/gva.lef $(VIEWS)/gva.v $(VIEWS)/gva_sim.v: $(VIEWS)/gva_slow.lib ;

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

$(VIEWS)/gva_%.sdc: constraints/gva_%.sdc constraints/gva_common.tcl scripts/write_mode_sdc.tcl \
                    scripts/check_mode_sdc.tcl $(VIEW_CORNERS:%=$(VIEWS)/gva_%.spef) $(VIEWS)/gva_sim.v
	GVA_MODE=$* $(PNR) scripts/write_mode_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1
	GVA_SDC=$@ GVA_NETLIST=$(VIEWS)/gva_sim.v $(OPENROAD) -no_splash -no_init -exit scripts/check_mode_sdc.tcl \
	    > $(LOGS)/views_sdc_check_$*.log 2>&1; status=$$?; tail -1 $(LOGS)/views_sdc_check_$*.log; exit $$status

# ------------------------------------------------------------------------------
# Tables for the integration notes
# ------------------------------------------------------------------------------

$(VIEWS)/insertion_delay.rst: $(VIEW_CORNERS:%=$(VIEWS)/gva_%.lib) scripts/view_tables.py
	python3 -B scripts/view_tables.py insertion $(VIEWS) > $@
	cat $@

$(VIEWS)/compare.rst: $(VIEW_CORNERS:%=$(VIEWS)/gva_%.lib) scripts/compare_views.tcl scripts/port_timing.tcl \
                      scripts/view_tables.py $(VIEWS)/gva.v
	GVA_VIEWS=$(VIEWS) $(PNR) scripts/compare_views.tcl > $(LOGS)/views_compare.log 2>&1
	python3 -B scripts/view_tables.py compare $(VIEWS) > $@; status=$$?; cat $@; exit $$status

pin-table: $(VIEWS)/gva.lef
	python3 -B scripts/pin_table.py $< --out $(PIN_TABLE)

spare-table: $(RESULTS)/3_place.odb
	python3 -B scripts/spare_table.py $(RESULTS)/reports/spares.txt --out doc/integration_spares.rst
