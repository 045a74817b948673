# Leakage recovery of each level, as an ECO on its closed, routed database
# (the eco variant) into the leakage variant. The hand-off views
# (flow/views.mk) are written from the result; the top is built against
# the tile's.

# A stage of each level's flow, on the backend's cores
LEAKAGE_CPUS ?= $(BACKEND_CPUS)
LEAKAGE_CORES ?= $(BACKEND_CORES)

# Swap thresholds in ps of slack through a cell, one pass each, and the
# slack that every check keeps (flow/leakage_eco.tcl)
LEAKAGE_THRESHOLDS ?= 400 200 120 80 50 30 20 12
LEAKAGE_SETUP_MARGIN ?= 5
LEAKAGE_HOLD_MARGIN ?= 2
# The slack that a swapped cell leaves on every path through it, where that
# is more than the floor that the margin and the worst slack set. On the
# thirteenth run's trial the 5 ps floor let a BUFx2 on pk_mask into lane 6
# go from LVT to RVT, and flat timing then missed by 44.9 ps there; with
# ECO_TOP_SETUP_MARGIN (flow/backend.mk) the top would keep its ECO's
# margin so. 0 leaves the floor as it was.
LEAKAGE_TOP_THROUGH_MARGIN ?= 0
leakage_through_margin_vpu_tile = 0
leakage_through_margin_vpu_top = $(LEAKAGE_TOP_THROUGH_MARGIN)
# What the top's swaps keep for flat timing across both levels, which the
# top's own timing does not read (flow/flat_margins.tcl). Flat timing counts
# the port budgets from the mean clock arrival over all registers, the
# tiles' included, which on the seventeenth run was 29.1 ps later than the
# mean over the top's own that its SDC takes (doc/integration.rst, Port
# budgets): each max port delay grows by LEAKAGE_TOP_PORT_MARGIN (ps). On
# the path from lane 1's accumulator to loop_mask[7] in the spine the
# tile's view put the output 3.2 ps earlier than flat timing put the
# driver inside the tile, and the wire from there read 5.8 ps shorter,
# 10.4 ps in all with the slower slew at the next cell, on a clock-to-output
# arc of 794 ps: the tiles' arcs take LEAKAGE_TOP_BLOCK_DERATE late in
# place of the SDC's 1.05, 1.5% more. On that run's database the swaps took
# flat timing from -14.5 ps on 36 endpoints to -29 ps on 812, the port
# column's among them; with these margins, to -13.8 ps on 85
# (runs/top_route_eighteenth.rst).
LEAKAGE_TOP_PORT_MARGIN ?= 30
LEAKAGE_TOP_BLOCK_DERATE ?= 1.066
leakage_port_margin_vpu_tile = 0
leakage_port_margin_vpu_top = $(LEAKAGE_TOP_PORT_MARGIN)
leakage_block_derate_vpu_tile =
leakage_block_derate_vpu_top = $(LEAKAGE_TOP_BLOCK_DERATE)

# $(call leakage_settings,LEVEL)
leakage_settings = LEAKAGE_THRESHOLDS='$(LEAKAGE_THRESHOLDS)' LEAKAGE_SETUP_MARGIN=$(LEAKAGE_SETUP_MARGIN) \
	LEAKAGE_HOLD_MARGIN=$(LEAKAGE_HOLD_MARGIN) LEAKAGE_THROUGH_MARGIN=$(leakage_through_margin_$(1)) \
	LEAKAGE_PORT_MARGIN=$(leakage_port_margin_$(1)) LEAKAGE_BLOCK_LATE_DERATE=$(leakage_block_derate_$(1))

# $(call leakage_results,LEVEL) and $(call leakage_reports,LEVEL)
leakage_results = $(backend)/$(1)/results/asap7/$(1)/leakage
leakage_reports = $(backend)/$(1)/reports/asap7/$(1)/leakage
leakage_tile := $(call leakage_results,vpu_tile)
leakage_top := $(call leakage_results,vpu_top)

# the closed database that each level's ECO reads
leakage_start_vpu_tile = $(backend_tile_eco)
leakage_start_vpu_top = $(backend_top_eco)
leakage_sources = $(addprefix $(leakage_start_$(1))/6_final,.odb .spef .sdc .v)

# The stage engine on the leakage variant of a level's backend copy. The top
# reads the tile's views at every corner, as flow/views.mk gives them.
leakage_orfs = TMPDIR=/tmp taskset -c $(LEAKAGE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(backend)/$(1) FLOW_VARIANT=leakage \
	NUM_CORES=$(LEAKAGE_CORES) RTL_DIR=$(RTL_DIR) SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	DONT_USE_CELLS='$(dont_use)' $(views_blocks_$(1))

# $(call leakage_run,LEVEL,MODE) runs flow/leakage_eco.tcl in one mode
leakage_run = $(call leakage_orfs,$(1)) $(call leakage_settings,$(1)) LEAKAGE_MODE=$(2) \
	LEAKAGE_SDC=$(CURDIR)/constraints/$(1)_$(2).sdc LEAKAGE_LIB_DIR=$(CURDIR)/$(call leakage_results,$(1))/lib \
	run RUN_SCRIPT=$(CURDIR)/flow/leakage_eco.tcl RUN_LOG_NAME_STEM=6_leakage_$(2)

# Run-time copies of the SEQ libraries, without the 'when' on the clock
# gates' CLK to GCLK fall arcs (flow/leakage_eco.tcl). Flat timing reads
# the same copies (checks/checks.mk).
leakage_libs = flow/seq_libraries.sh $(FLOW_HOME)/platforms/asap7/lib/NLDM $(1)/lib

# $(call leakage_stage,LEVEL) replaces the level's leakage variant whole,
# so it must not run while sign-off reads that variant. The closed database
# is read as files, never as prerequisites, so that this stage can't start
# the level's backend.
define leakage_stage
	@for file in $(call leakage_sources,$(1)); do \
		[ -s $$file ] || { echo "leakage: no $$file"; exit 1; }; \
	done
	rm -rf $(call leakage_results,$(1)) $(call leakage_reports,$(1))
	mkdir -p $(call leakage_results,$(1)) $(call leakage_reports,$(1))
	cp $(leakage_start_$(1))/6_final.odb $(call leakage_results,$(1))/6_leakage_input.odb
	cp $(leakage_start_$(1))/6_final.spef $(call leakage_results,$(1))/6_leakage_input.spef
	cp $(leakage_start_$(1))/6_final.sdc $(call leakage_results,$(1))/6_leakage_input.sdc
	$(call leakage_libs,$(call leakage_results,$(1)))
	$(call leakage_run,$(1),func)
	$(call leakage_run,$(1),shift)
	cp $(call leakage_results,$(1))/6_leakage_input.sdc $(call leakage_results,$(1))/6_1_fill.sdc
	cp $(call leakage_results,$(1))/6_1_fill.sdc $(call leakage_results,$(1))/5_route.sdc
	$(call leakage_orfs,$(1)) do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/vt_report.py --top $(1) $(leakage_start_$(1))/6_final.v > $(call leakage_reports,$(1))/vt_before.txt
	$(PYTHON) flow/vt_report.py --top $(1) $(call leakage_results,$(1))/6_final.v \
		> $(call leakage_reports,$(1))/vt_after.txt
endef

leakage_stamps := $(backend)/stamps

.PHONY: leakage-tile leakage-top

$(leakage_stamps)/vpu_tile_leakage/leakage.sum: flow/leakage_eco.tcl flow/flat_margins.tcl flow/leakage.mk flow/seq_libraries.sh $(tile_flow) \
		constraints/vpu_tile_func.sdc constraints/vpu_tile_shift.sdc FORCE
	$(call checksum,$(dont_use) $(call leakage_settings,vpu_tile),$(call leakage_sources,vpu_tile))
$(leakage_stamps)/vpu_tile_leakage/leakage.done: $(leakage_stamps)/vpu_tile_leakage/leakage.sum
	$(call leakage_stage,vpu_tile)
	cp $< $@

leakage-tile: $(leakage_stamps)/vpu_tile_leakage/leakage.done

# the top, against the tile's views
$(leakage_stamps)/vpu_top_leakage/leakage.sum: flow/leakage_eco.tcl flow/flat_margins.tcl flow/leakage.mk flow/seq_libraries.sh $(top_flow) \
		constraints/vpu_top_func.sdc constraints/vpu_top_shift.sdc FORCE
	$(call checksum,$(dont_use) $(call leakage_settings,vpu_top),$(call leakage_sources,vpu_top) \
		$(foreach corner,$(views_corners),$(views_tile)/vpu_tile_$(corner).lib))
$(leakage_stamps)/vpu_top_leakage/leakage.done: $(leakage_stamps)/vpu_top_leakage/leakage.sum
	$(call leakage_stage,vpu_top)
	cp $< $@

leakage-top: $(leakage_stamps)/vpu_top_leakage/leakage.done
