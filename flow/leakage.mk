# Leakage recovery of the lane tile, as an ECO on its closed, routed
# database (the eco variant) into the leakage variant, and the hand-off
# views of the result

# Three pinned cores, beside the backend's eight and sign-off's lane
LEAKAGE_CPUS ?= 12-14
LEAKAGE_CORES ?= 3

# Swap thresholds in ps of slack through a cell, one pass each, and the
# slack that every check keeps (flow/leakage_eco.tcl)
LEAKAGE_THRESHOLDS ?= 400 200 120 80 50 30 20 12
LEAKAGE_SETUP_MARGIN ?= 5
LEAKAGE_HOLD_MARGIN ?= 2

leakage_tile := $(backend)/vpu_tile/results/asap7/vpu_tile/leakage
leakage_tile_reports := $(backend)/vpu_tile/reports/asap7/vpu_tile/leakage
leakage_stamps := $(backend)/stamps/vpu_tile_leakage
leakage_views := $(VIEWS_HOME)/vpu_tile_leakage
leakage_views_stamps := $(views_stamps)/vpu_tile_leakage
leakage_sources := $(addprefix $(backend_tile_eco)/6_final,.odb .spef .sdc .v)
leakage_settings = LEAKAGE_THRESHOLDS='$(LEAKAGE_THRESHOLDS)' LEAKAGE_SETUP_MARGIN=$(LEAKAGE_SETUP_MARGIN) \
	LEAKAGE_HOLD_MARGIN=$(LEAKAGE_HOLD_MARGIN)

# The stage engine on the leakage variant of the tile's backend copy
leakage_orfs = TMPDIR=/tmp taskset -c $(LEAKAGE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/vpu_tile/config.mk WORK_HOME=$(CURDIR)/$(backend)/vpu_tile FLOW_VARIANT=leakage \
	NUM_CORES=$(LEAKAGE_CORES) RTL_DIR=$(RTL_DIR) SDC_FILE=$(abspath $(TILE_SDC)) DONT_USE_CELLS='$(dont_use)'

# $(call leakage_run,MODE) runs flow/leakage_eco.tcl in one mode
leakage_run = $(leakage_orfs) $(leakage_settings) LEAKAGE_MODE=$(1) \
	LEAKAGE_SDC=$(CURDIR)/constraints/vpu_tile_$(1).sdc LEAKAGE_LIB_DIR=$(CURDIR)/$(leakage_tile)/lib \
	run RUN_SCRIPT=$(CURDIR)/flow/leakage_eco.tcl RUN_LOG_NAME_STEM=6_leakage_$(1)

# Run-time copies of the SEQ libraries, without the 'when' on the clock
# gates' CLK to GCLK fall arcs (flow/leakage_eco.tcl)
define leakage_libs
	mkdir -p $(leakage_tile)/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_??_nldm_220123.lib; do \
		sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $$file \
			> $(leakage_tile)/lib/$$(basename $$file); \
		[ $$(diff $$file $(leakage_tile)/lib/$$(basename $$file) | grep -c '^<') -eq 10 ] \
			|| { echo "leakage-tile: $$file has not exactly ten clock-gate conditions"; exit 1; }; \
	done
endef

.PHONY: leakage-tile

# The closed tile is read as files, never as prerequisites, so that this
# stage can't start the tile's backend. The stage replaces the leakage
# variant whole, so it must not run while sign-off reads that variant.
$(leakage_stamps)/leakage.sum: flow/leakage_eco.tcl $(tile_flow) constraints/vpu_tile_func.sdc \
		constraints/vpu_tile_shift.sdc FORCE
	@for file in $(leakage_sources); do \
		[ -s $$file ] || { echo "leakage-tile: no $$file"; exit 1; }; \
	done
	$(call checksum,$(dont_use) $(leakage_settings),$(leakage_sources))
$(leakage_stamps)/leakage.done: $(leakage_stamps)/leakage.sum
	rm -rf $(leakage_tile) $(leakage_tile_reports)
	mkdir -p $(leakage_tile) $(leakage_tile_reports)
	cp $(backend_tile_eco)/6_final.odb $(leakage_tile)/6_leakage_input.odb
	cp $(backend_tile_eco)/6_final.spef $(leakage_tile)/6_leakage_input.spef
	cp $(backend_tile_eco)/6_final.sdc $(leakage_tile)/6_leakage_input.sdc
	$(leakage_libs)
	$(call leakage_run,func)
	$(call leakage_run,shift)
	cp $(leakage_tile)/6_leakage_input.sdc $(leakage_tile)/6_1_fill.sdc
	cp $(leakage_tile)/6_1_fill.sdc $(leakage_tile)/5_route.sdc
	$(leakage_orfs) do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/vt_report.py --top vpu_tile $(backend_tile_eco)/6_final.v > $(leakage_tile_reports)/vt_before.txt
	$(PYTHON) flow/vt_report.py --top vpu_tile $(leakage_tile)/6_final.v > $(leakage_tile_reports)/vt_after.txt
	cp $< $@

# Hand-off views of the result, each Liberty corner in a session of its own
# (flow/views.mk). build/views/vpu_tile stays the closed tile's, which the
# top reads.
leakage_views_orfs = TMPDIR=/tmp taskset -c $(LEAKAGE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/vpu_tile/config.mk WORK_HOME=$(abspath $(VIEWS_HOME))/work/vpu_tile_leakage \
	RESULTS_DIR=$(abspath $(leakage_tile)) NUM_CORES=$(LEAKAGE_CORES) CORNERS=$(1) $(views_typical) \
	VIEWS_STAGE=6_final VIEWS_DIR=$(abspath $(leakage_views)) $(2) \
	run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1)

$(leakage_views_stamps)/views.sum: flow/views.tcl $(tile_flow) constraints/vpu_tile_func.sdc \
		constraints/vpu_tile_shift.sdc FORCE | $(leakage_stamps)/leakage.done
	$(call checksum,$(views_corners),$(addprefix $(leakage_tile)/6_final,.odb .sdc .spef .v .gds))
$(leakage_views_stamps)/views.done: $(leakage_views_stamps)/views.sum
	rm -rf $(leakage_views)
	$(call leakage_views_orfs,slow,VIEWS_LEF=1)
	$(call leakage_views_orfs,typical)
	$(call leakage_views_orfs,fast)
	cp $(leakage_tile)/6_final.v $(leakage_views)/vpu_tile.v
	cp $(leakage_tile)/6_final.spef $(leakage_views)/vpu_tile.spef
	cp $(leakage_tile)/6_final.gds $(leakage_views)/vpu_tile.gds
	cp constraints/vpu_tile_func.sdc constraints/vpu_tile_shift.sdc $(leakage_views)/
	cp $< $@

leakage-tile: $(leakage_stamps)/leakage.done $(leakage_views_stamps)/views.done
