# Hand-off views of each level, from its routed database

VIEWS_HOME ?= build/views
# The tile's views come from its leakage-recovery ECO (flow/leakage.mk),
# which the top reads from the start.
VIEWS_TILE_RESULTS ?= $(leakage_tile)
VIEWS_TOP_RESULTS ?= $(leakage_top)
VIEWS_STAGE ?= 6_final
VIEWS_CPUS ?= $(BACKEND_CPUS)
VIEWS_CORES ?= 4
# input transitions (ps) of the views' check tables (flow/view_checks.tcl):
# the kit's own Liberty index, up to the specification's slew limit
VIEW_CHECK_TRANSITIONS ?= 5 10 20 40 80 160 320

views_stamps := $(VIEWS_HOME)/stamps
views_tile := $(VIEWS_HOME)/vpu_tile
views_corners := slow typical fast

# Corner libraries. The flow has no typical list for CORNERS, so it is made
# here from the platform's TT libraries. The top reads the tile's routed
# views from build/views whatever TILE_VIEWS its config.mk names, so that
# its own views follow the stamps below.
views_typical = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_TYPICAL_LIBS)'
views_blocks_vpu_top = TILE_VIEWS=$(abspath $(views_tile)) \
	ADDITIONAL_TYPICAL_LIBS=$(abspath $(views_tile))/vpu_tile_typical.lib

# $(call views_orfs,LEVEL,RESULTS,CORNER,SETTINGS) runs flow/views.tcl on
# one corner of a level
views_orfs = TMPDIR=/tmp taskset -c $(VIEWS_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(VIEWS_HOME))/work/$(1) \
	RESULTS_DIR=$(abspath $(2)) NUM_CORES=$(VIEWS_CORES) CORNERS=$(3) \
	$(views_typical) $(views_blocks_$(1)) \
	VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(abspath $(VIEWS_HOME))/$(1) \
	VIEW_CHECK_TRANSITIONS='$(VIEW_CHECK_TRANSITIONS)' $(4) \
	run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(3)

# Liberty is written in one session per corner, since with several corners
# loaded the fast view gets the slow clock-to-output. The flow would make an
# empty results folder for a database that is missing, so that stops first.
define views_timing
	@for file in $(call views_sources,$(2)); do \
		[ -s $$file ] || { echo "views: no $$file"; exit 1; }; \
	done
	$(call views_orfs,$(1),$(2),slow,VIEWS_LEF=1)
	$(call views_orfs,$(1),$(2),typical)
	$(call views_orfs,$(1),$(2),fast)
endef

# $(call views_files,LEVEL,RESULTS) copies the netlist, SPEF, GDS and SDC
define views_files
	mkdir -p $(VIEWS_HOME)/$(1)
	cp $(2)/$(VIEWS_STAGE).v $(VIEWS_HOME)/$(1)/$(1).v
	cp $(2)/$(VIEWS_STAGE).spef $(VIEWS_HOME)/$(1)/$(1).spef
	cp $(2)/$(VIEWS_STAGE).gds $(VIEWS_HOME)/$(1)/$(1).gds
	cp constraints/$(1)_func.sdc $(VIEWS_HOME)/$(1)/$(1)_func.sdc
	cp constraints/$(1)_shift.sdc $(VIEWS_HOME)/$(1)/$(1)_shift.sdc
endef

views_sources = $(addprefix $(1)/$(VIEWS_STAGE),.odb .sdc .spef)

.PHONY: views views-tile views-top

views: views-tile views-top

# The routed results are read as files, never as prerequisites, so that
# views can't start a route.

# lane tile

$(views_stamps)/vpu_tile/timing.sum: flow/views.tcl flow/view_checks.tcl flow/views.mk $(tile_flow) FORCE
	$(call checksum,$(VIEWS_STAGE) $(views_corners) $(VIEW_CHECK_TRANSITIONS),$(call views_sources,$(VIEWS_TILE_RESULTS)))
$(views_stamps)/vpu_tile/timing.done: $(views_stamps)/vpu_tile/timing.sum
	$(call views_timing,vpu_tile,$(VIEWS_TILE_RESULTS))
	cp $< $@

$(views_stamps)/vpu_tile/files.sum: constraints/vpu_tile_func.sdc constraints/vpu_tile_shift.sdc FORCE
	$(call checksum,$(VIEWS_STAGE),$(addprefix $(VIEWS_TILE_RESULTS)/$(VIEWS_STAGE),.v .spef .gds))
$(views_stamps)/vpu_tile/files.done: $(views_stamps)/vpu_tile/files.sum
	$(call views_files,vpu_tile,$(VIEWS_TILE_RESULTS))
	cp $< $@

views-tile: $(views_stamps)/vpu_tile/timing.done $(views_stamps)/vpu_tile/files.done

# slot top, from the routed tile's views

$(views_stamps)/vpu_top/timing.sum: flow/views.tcl flow/view_checks.tcl flow/views.mk $(top_flow) FORCE | $(views_stamps)/vpu_tile/timing.done
	$(call checksum,$(VIEWS_STAGE) $(views_corners) $(VIEW_CHECK_TRANSITIONS),$(call views_sources,$(VIEWS_TOP_RESULTS)) \
		$(foreach corner,$(views_corners),$(views_tile)/vpu_tile_$(corner).lib))
$(views_stamps)/vpu_top/timing.done: $(views_stamps)/vpu_top/timing.sum
	$(call views_timing,vpu_top,$(VIEWS_TOP_RESULTS))
	cp $< $@

$(views_stamps)/vpu_top/files.sum: constraints/vpu_top_func.sdc constraints/vpu_top_shift.sdc FORCE
	$(call checksum,$(VIEWS_STAGE),$(addprefix $(VIEWS_TOP_RESULTS)/$(VIEWS_STAGE),.v .spef .gds))
$(views_stamps)/vpu_top/files.done: $(views_stamps)/vpu_top/files.sum
	$(call views_files,vpu_top,$(VIEWS_TOP_RESULTS))
	cp $< $@

views-top: $(views_stamps)/vpu_top/timing.done $(views_stamps)/vpu_top/files.done
