# Clock tree, routing and the final stage of each level, included by the
# top Makefile. Each level runs in a copy of its placed work folder under
# build/backend, so that placement can go on in build/flow meanwhile.
# Stamps follow the Makefile's content checksums and stand in
# build/backend/stamps, outside the copies that the import replaces.

backend := build/backend
backend_tile := $(backend)/stamps/vpu_tile
backend_top := $(backend)/stamps/vpu_top
backend_tile_results := $(backend)/vpu_tile/results/asap7/vpu_tile/base
backend_top_results := $(backend)/vpu_top/results/asap7/vpu_top/base

# The stage engine on six pinned cores
BACKEND_CPUS ?= 8-13
BACKEND_CORES ?= 6

# The SDC is read again once the tree is built (flow/cts_post.tcl). Hold is
# repaired to 25 ps: the tile repaired to 10 ps missed by 13 ps at FF in
# sign-off, on scan paths between register-file entries, once its clock
# wires were routed, and the top's flat timing takes another 4 to 6 ps.
backend_settings = SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/cts_pre.tcl POST_CTS_TCL=$(CURDIR)/flow/cts_post.tcl \
	HOLD_SLACK_MARGIN=25 SKIP_INCREMENTAL_REPAIR=1
backend_cts_flow := flow/cts_pre.tcl flow/cts_post.tcl flow/direct_gates.tcl

# A trial may stop the detailed router early (ROUTE_END_ITERATION=5); its
# markers then stand in 5_route_drc.rpt.
ROUTE_END_ITERATION ?=
backend_route_settings = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_layers.tcl \
	$(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
backend_route_flow := flow/route_layers.tcl

# $(call backend_orfs,LEVEL,SDC) runs the stage engine on a level's copy
backend_orfs = TMPDIR=/tmp taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(backend)/$(1) \
	NUM_CORES=$(BACKEND_CORES) RTL_DIR=$(RTL_DIR) SDC_FILE=$(abspath $(2)) BACKEND_SDC=$(abspath $(2)) \
	DONT_USE_CELLS='$(dont_use)' $(backend_settings) $(backend_route_settings)

# $(call backend_copy,LEVEL) replaces a level's copy with its placed work
# folder, dates kept. The placed stamp and database are read as files, never
# as prerequisites: a rule on them would let this fragment run placement in
# build/flow whenever a placement input has changed.
define backend_copy
	rm -rf $(backend)/$(1)
	cp -a $(work)/$(1) $(backend)/$(1)
endef

# $(call backend_stages,LEVEL,SDC,STAGE) runs one of cts, route and final
backend_cts = $(call backend_orfs,$(1),$(2)) do-4_1_cts do-4_cts
backend_route = $(call backend_orfs,$(1),$(2)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
backend_final = $(call backend_orfs,$(1),$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: cts-tile route-tile final-tile cts-top route-top final-top clean-backend-tile clean-backend-top

# lane tile

$(backend_tile)/import.sum: FORCE
	$(call checksum,,$(tile)/place.done $(tile_results)/3_place.odb $(tile_results)/3_place.sdc)
$(backend_tile)/import.done: $(backend_tile)/import.sum
	$(call backend_copy,vpu_tile)
	cp $< $@

$(backend_tile)/cts.sum: $(tile_flow) $(backend_cts_flow) $(TILE_SDC) FORCE | $(backend_tile)/import.done
	$(call checksum,$(dont_use) $(backend_settings),$(backend_tile)/import.done)
$(backend_tile)/cts.done: $(backend_tile)/cts.sum
	$(call backend_cts,vpu_tile,$(TILE_SDC))
	cp $< $@
cts-tile: $(backend_tile)/cts.done

$(backend_tile)/route.sum: $(backend_route_flow) FORCE | $(backend_tile)/cts.done
	$(call checksum,$(backend_route_settings),$(backend_tile)/cts.done)
$(backend_tile)/route.done: $(backend_tile)/route.sum
	$(call backend_route,vpu_tile,$(TILE_SDC))
	cp $< $@
route-tile: $(backend_tile)/route.done

$(backend_tile)/final.sum: FORCE | $(backend_tile)/route.done
	$(call checksum,,$(backend_tile)/route.done)
$(backend_tile)/final.done: $(backend_tile)/final.sum
	$(call backend_final,vpu_tile,$(TILE_SDC))
	cp $< $@
final-tile: $(backend_tile)/final.done

clean-backend-tile:
	rm -rf $(backend)/vpu_tile $(backend_tile)

# slot top

$(backend_top)/import.sum: FORCE
	$(call checksum,,$(top)/place.done $(top_results)/3_place.odb $(top_results)/3_place.sdc)
$(backend_top)/import.done: $(backend_top)/import.sum
	$(call backend_copy,vpu_top)
	cp $< $@

$(backend_top)/cts.sum: $(top_flow) $(backend_cts_flow) $(TOP_SDC) FORCE | $(backend_top)/import.done
	$(call checksum,$(dont_use) $(backend_settings),$(backend_top)/import.done)
$(backend_top)/cts.done: $(backend_top)/cts.sum
	$(call backend_cts,vpu_top,$(TOP_SDC))
	cp $< $@
cts-top: $(backend_top)/cts.done

$(backend_top)/route.sum: $(backend_route_flow) FORCE | $(backend_top)/cts.done
	$(call checksum,$(backend_route_settings),$(backend_top)/cts.done)
$(backend_top)/route.done: $(backend_top)/route.sum
	$(call backend_route,vpu_top,$(TOP_SDC))
	cp $< $@
route-top: $(backend_top)/route.done

$(backend_top)/final.sum: FORCE | $(backend_top)/route.done
	$(call checksum,,$(backend_top)/route.done)
$(backend_top)/final.done: $(backend_top)/final.sum
	$(call backend_final,vpu_top,$(TOP_SDC))
	cp $< $@
final-top: $(backend_top)/final.done

clean-backend-top:
	rm -rf $(backend)/vpu_top $(backend_top)
