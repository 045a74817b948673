# Bokhtar-VPU implementation flow
#
# Each stage of each level leaves its database under build/flow/LEVEL and a
# stamp beside it. A stage's .sum holds checksums of the files and settings
# that it reads and is rewritten only when they change, so a stage reruns on
# content, never on dates. The stage engine is OpenROAD-flow-scripts.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
RTL_DIR ?= $(CURDIR)/rtl
TILE_SDC ?= constraints/vpu_tile_func.sdc
TOP_SDC ?= constraints/vpu_top_func.sdc

work := build/flow
tile := $(work)/vpu_tile
top := $(work)/vpu_top
tile_results := $(tile)/results/asap7/vpu_tile/base
tile_reports := $(tile)/reports/asap7/vpu_tile/base
top_results := $(top)/results/asap7/vpu_top/base
top_reports := $(top)/reports/asap7/vpu_top/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,LEVEL,SDC) runs the stage engine on one level
orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(work)/$(1) \
	NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) SDC_FILE=$(abspath $(2)) \
	DONT_USE_CELLS='$(dont_use)'

# $(call checksum,SETTINGS,FILES) writes the target's .sum from its normal
# prerequisites, FILES and SETTINGS
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^) $(2)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call place_stages,LEVEL,SDC,RESULTS) places a level. Its floorplan
# has placed the pins, so the stock pin placement step is replaced by a copy.
define place_stages
	$(call orfs,$(1),$(2)) do-3_1_place_gp_skip_io
	cp $(3)/3_1_place_gp_skip_io.odb $(3)/3_2_place_iop.odb
	$(call orfs,$(1),$(2)) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

# $(call placed_views,LEVEL,SDC,REPORTS,TARGET,WIDTH) reports a placed level
# at the slow corner and writes its Vt shares, timing excerpt and picture
define placed_views
	$(call orfs,$(1),$(2)) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl \
		RUN_LOG_NAME_STEM=3_6_place_report
	$(PYTHON) flow/vt_report.py --top $(1) $(3)/3_place.v > $(3)/3_place_vt.txt
	{ echo "Written by make $(4) (flow/place_report.tcl, flow/$(1)/paths.tcl)."; \
		echo; cat $(3)/3_place_timing.txt; } > runs/$(1)_place_timing.txt
	klayout -zz -r flow/layout_image.py -rd boxes=$(3)/3_place.boxes \
		-rd out=$(CURDIR)/runs/$(1)_place.png -rd width=$(5)
endef

.PHONY: all synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top \
	vectors check-floorplan check-floorplan-placed ci-flow cell-counts clean-tile clean-top FORCE
FORCE:

all: place-top

vectors:
	$(PYTHON) model/gen_vectors.py --check

# lane tile

$(tile)/canon.sum: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/asap7.mk flow/synth_keep.tcl \
		flow/vpu_tile/config.mk FORCE
	$(call checksum,$(RTL_DIR))
$(tile)/canon.done: $(tile)/canon.sum
	$(call orfs,vpu_tile,$(TILE_SDC)) do-yosys-canonicalize
	cp $< $@

$(tile)/synth.sum: flow/asap7.mk flow/vt_report.py FORCE | $(tile)/canon.done
	$(call checksum,$(dont_use),$(tile_results)/1_1_yosys_canonicalize.rtlil)
$(tile)/synth.done: $(tile)/synth.sum
	$(call orfs,vpu_tile,$(TILE_SDC)) do-yosys
	$(PYTHON) flow/vt_report.py --top vpu_tile $(tile_results)/1_2_yosys.v > $(tile_reports)/synth_vt.txt
	cp $< $@
synth-tile: $(tile)/synth.done

tile_flow := flow/asap7.mk flow/vpu_tile/config.mk flow/lib.tcl
place_reports := flow/place_report.tcl flow/vt_report.py flow/layout_image.py

$(tile)/floorplan.sum: $(tile_flow) flow/scan_swap.tcl flow/vpu_tile/floorplan.tcl \
		flow/vpu_tile/pdn.tcl $(TILE_SDC) FORCE | $(tile)/synth.done
	$(call checksum,$(dont_use),$(tile_results)/1_2_yosys.v)
$(tile)/floorplan.done: $(tile)/floorplan.sum
	cp $(TILE_SDC) $(tile_results)/1_2_yosys.sdc
	$(call orfs,vpu_tile,$(TILE_SDC)) do-1_synth do-floorplan
	cp $< $@
floorplan-tile: $(tile)/floorplan.done

$(tile)/place.sum: $(tile_flow) flow/place_repair.tcl flow/connect_supplies.tcl flow/scan_stitch.tcl flow/vpu_tile/paths.tcl \
		$(place_reports) $(TILE_SDC) FORCE | $(tile)/floorplan.done
	$(call checksum,$(dont_use),$(tile)/floorplan.done)
$(tile)/place.done: $(tile)/place.sum
	$(call place_stages,vpu_tile,$(TILE_SDC),$(tile_results))
	$(call placed_views,vpu_tile,$(TILE_SDC),$(tile_reports),place-tile,700)
	cp $< $@
place-tile: $(tile)/place.done

# Liberty is written in one session per corner, so that each view carries
# its own corner's delays.
$(tile)/abstract.sum: flow/abstract.tcl $(TILE_SDC) FORCE | $(tile)/place.done
	$(call checksum,,$(tile)/place.done)
$(tile)/abstract.done: $(tile)/abstract.sum
	$(call orfs,vpu_tile,$(TILE_SDC)) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,vpu_tile,$(TILE_SDC)) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_fast
	cp $< $@
abstract-tile: $(tile)/abstract.done

clean-tile:
	rm -rf $(tile)

# slot top

$(top)/canon.sum: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/asap7.mk flow/synth_keep.tcl \
		flow/vpu_top/config.mk FORCE
	$(call checksum,$(RTL_DIR))
$(top)/canon.done: $(top)/canon.sum
	$(call orfs,vpu_top,$(TOP_SDC)) do-yosys-canonicalize
	cp $< $@

$(top)/synth.sum: flow/asap7.mk flow/vt_report.py FORCE | $(top)/canon.done
	$(call checksum,$(dont_use),$(top_results)/1_1_yosys_canonicalize.rtlil)
$(top)/synth.done: $(top)/synth.sum
	$(call orfs,vpu_top,$(TOP_SDC)) do-yosys
	$(PYTHON) flow/vt_report.py --top vpu_top $(top_results)/1_2_yosys.v > $(top_reports)/synth_vt.txt
	cp $< $@
synth-top: $(top)/synth.done

top_flow := flow/asap7.mk flow/vpu_top/config.mk flow/lib.tcl

# The top reads the tile views that TILE_VIEWS names: by default the routed
# tile's hand-off views, which make views-tile writes first. A trial on the
# placed tile's abstract sets TILE_VIEWS to $(tile_results) and
# TILE_CLOCK_INSERTION=0 (flow/vpu_top/config.mk).
VIEWS_HOME ?= build/views
TILE_VIEWS ?= $(CURDIR)/$(VIEWS_HOME)/vpu_tile
top_tile_views := $(addprefix $(TILE_VIEWS)/vpu_tile,.lef _slow.lib _fast.lib)
top_tile_ready := $(if $(filter $(abspath $(TILE_VIEWS)),$(abspath $(VIEWS_HOME)/vpu_tile)),views-tile,$(tile)/abstract.done)

$(top)/floorplan.sum: $(top_flow) flow/scan_swap.tcl flow/vpu_top/floorplan.tcl flow/vpu_top/tapcell.tcl \
		flow/vpu_top/pdn.tcl $(TOP_SDC) FORCE | $(top)/synth.done $(top_tile_ready)
	$(call checksum,$(dont_use),$(top_results)/1_2_yosys.v $(top_tile_views))
$(top)/floorplan.done: $(top)/floorplan.sum
	cp $(TOP_SDC) $(top_results)/1_2_yosys.sdc
	$(call orfs,vpu_top,$(TOP_SDC)) do-1_synth do-floorplan
	cp $< $@
floorplan-top: $(top)/floorplan.done

$(top)/place.sum: $(top_flow) flow/place_repair.tcl flow/connect_supplies.tcl flow/vpu_top/place_post.tcl \
		flow/vpu_top/port_column.tcl flow/vpu_top/mantissa_drivers.tcl flow/vpu_top/mantissa_ends.tcl \
		flow/vpu_top/column_chains.tcl flow/vpu_top/place_repair.tcl flow/vpu_top/repair_guard.tcl \
		flow/scan_stitch.tcl flow/vpu_top/paths.tcl $(place_reports) $(TOP_SDC) FORCE \
		| $(top)/floorplan.done
	$(call checksum,$(dont_use),$(top)/floorplan.done)
$(top)/place.done: $(top)/place.sum
	$(call place_stages,vpu_top,$(TOP_SDC),$(top_results))
	$(call placed_views,vpu_top,$(TOP_SDC),$(top_reports),place-top,2000)
	cp $< $@
place-top: $(top)/place.done

clean-top:
	rm -rf $(top)

# checks

# The tile from RTL through global placement, then the tools' own checks of
# its constraints, supplies and placement
ci-flow: $(tile)/floorplan.done
	$(call orfs,vpu_tile,$(TILE_SDC)) do-3_1_place_gp_skip_io
	cp $(tile_results)/3_1_place_gp_skip_io.odb $(tile_results)/3_2_place_iop.odb
	$(call orfs,vpu_tile,$(TILE_SDC)) do-3_3_place_gp
	$(call orfs,vpu_tile,$(TILE_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# The floorplan and scan targets: check-floorplan on the tile as ci-flow
# leaves it, check-floorplan-placed on both levels after detailed placement
check-floorplan: $(tile_results)/3_3_place_gp.odb
	$(call orfs,vpu_tile,$(TILE_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_gp CHECK_STAGE=3_3_place_gp

check-floorplan-placed: $(tile)/place.done $(top)/place.done
	$(call orfs,vpu_tile,$(TILE_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_place
	$(call orfs,vpu_top,$(TOP_SDC)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_place

# sizing

# Synthesis of the tile on copies of rtl/ that differ only in VRF_ENTRIES
VRF_VALUES ?= 12 16 20 24
vrf_entries = $(shell sed -n 's/^ *parameter int VRF_ENTRIES = \([0-9]*\);.*/\1/p' rtl/vpu_pkg.sv)

$(work)/vrf/%/synth.done: $(sort $(wildcard rtl/*.sv)) flow/asap7.mk flow/synth_keep.tcl
	rm -rf $(work)/vrf/$* && mkdir -p $(work)/vrf/$*/rtl
	cp rtl/*.sv $(work)/vrf/$*/rtl/
	sed -i 's/^\( *parameter int VRF_ENTRIES = \)[0-9]*;/\1$*;/' $(work)/vrf/$*/rtl/vpu_pkg.sv
	grep -q '^ *parameter int VRF_ENTRIES = $*;' $(work)/vrf/$*/rtl/vpu_pkg.sv
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/vpu_tile/config.mk \
		WORK_HOME=$(CURDIR)/$(work)/vrf/$* RTL_DIR=$(CURDIR)/$(work)/vrf/$*/rtl \
		SDC_FILE=$(abspath $(TILE_SDC)) DONT_USE_CELLS='$(dont_use)' TMPDIR=/tmp \
		do-yosys-canonicalize do-yosys
	touch $@

cell-counts: $(tile)/synth.done $(top)/synth.done $(foreach v,$(VRF_VALUES),$(work)/vrf/$(v)/synth.done)
	$(PYTHON) flow/cell_counts.py --tile $(tile_results)/1_2_yosys.v --top $(top_results)/1_2_yosys.v \
		--entries $(vrf_entries) \
		$(foreach v,$(VRF_VALUES),$(v)=$(work)/vrf/$(v)/results/asap7/vpu_tile/base/1_2_yosys.v) \
		> runs/cell_counts.txt
	cat runs/cell_counts.txt

# bench and the project's own checks
include tb/bench.mk
include checks/checks.mk
include flow/backend.mk
include flow/views.mk
include flow/leakage.mk
include flow/signoff.mk
