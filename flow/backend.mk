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

# The stage engine on eight pinned cores: every routed database on record
# was made with eight threads, and a rebuild runs with the same count.
BACKEND_CPUS ?= 0-7
BACKEND_CORES ?= 8

# The SDC is read again once the tree is built (flow/cts_post.tcl), and
# hold is repaired to 10 ps there. Repaired to 25 ps, the tile's hold
# buffers took its utilization from 62.5 to 65.6%, so what the routed clock
# wires take from that margin is repaired by ECO on the routed database.
backend_settings = SKIP_CTS_REPAIR_TIMING=1 \
	PRE_CTS_TCL=$(CURDIR)/flow/cts_pre.tcl POST_CTS_TCL=$(CURDIR)/flow/cts_post.tcl \
	HOLD_SLACK_MARGIN=10 SKIP_INCREMENTAL_REPAIR=1
backend_cts_flow := flow/cts_pre.tcl flow/cts_post.tcl flow/direct_gates.tcl

# A trial may stop the detailed router early (ROUTE_END_ITERATION=5); its
# markers then stand in 5_route_drc.rpt. It may also let global route end
# with overflow after two rounds of rip-up (ROUTE_ALLOW_CONGESTION=1,
# flow/route_trial.tcl), to reach a first GDS.
ROUTE_END_ITERATION ?=
ROUTE_ALLOW_CONGESTION ?=
backend_route_settings = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_layers.tcl \
	$(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) \
	$(if $(ROUTE_ALLOW_CONGESTION),ROUTE_ALLOW_CONGESTION=1 SKIP_ANTENNA_REPAIR=1 \
		GLOBAL_ROUTE_ARGS='-congestion_iterations 2 -verbose')
backend_route_flow := flow/route_layers.tcl flow/route_trial.tcl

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

.PHONY: cts-tile route-tile final-tile eco-tile cts-top route-top final-top eco-top clock-report-top clean-backend-tile \
	clean-backend-top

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

# Slew, setup and hold repair by ECO on a routed level (flow/eco_repair.tcl),
# into its eco variant, whose final stage writes the database, SPEF and GDS
# that the views and sign-off read. ECO_REPAIR=0 runs the stage without the
# repair, for its renaming and final stage alone.
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
ECO_REPAIR ?= 1
# The top's own hold margin. Its second round repairs hold on the first
# round's routed parasitics, and routing its own buffers then moves the
# fast corner's hold by a fraction of a picosecond: repaired to 10 ps on
# the seventeenth run, the top signed off at +9.8 ps at FF, with 26
# endpoints under 11 ps and 86 under 12 ps (runs/top_route_eighteenth.rst).
ECO_TOP_HOLD_MARGIN ?= 12
eco_hold_margin_vpu_tile = $(ECO_HOLD_MARGIN)
eco_hold_margin_vpu_top = $(ECO_TOP_HOLD_MARGIN)
# The top's own setup margin, the tile's by default. On the thirteenth
# run's trial a margin of 45 ps ended the ECO's repair at +21.3 ps in its
# own view, on a trial whose route did not finish
# (runs/top_route_fourteenth.rst). Flat timing across both levels reads
# what the top's view of the tiles leaves out (doc/integration.rst, Port
# budgets and Hand-off views).
ECO_TOP_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
eco_setup_margin_vpu_tile = $(ECO_SETUP_MARGIN)
eco_setup_margin_vpu_top = $(ECO_TOP_SETUP_MARGIN)
# The top's setup repair raises each max port delay by the margin that its
# leakage-recovery ECO keeps for flat timing across both levels
# (LEAKAGE_TOP_PORT_MARGIN, flow/leakage.mk). On the seventeenth run's
# closed top flat timing missed by 14.5 ps on 36 endpoints, from stall into
# the tiles' clock-gate enables and from ld_valid, where sign-off read
# about 15 ps of slack.
ECO_TOP_PORT_MARGIN ?= $(LEAKAGE_TOP_PORT_MARGIN)
eco_port_margin_vpu_tile = 0
eco_port_margin_vpu_top = $(ECO_TOP_PORT_MARGIN)
# clock gates that the ECO clocks one buffer later (flow/eco_repair.tcl)
ECO_LATE_GATES ?= u_vrf.g_entry*u_icg
ECO_LATE_CELL ?= BUFx4_ASAP7_75t_R
# clock gates that the tile's ECO puts on SLVT (flow/eco_repair.tcl)
ECO_FAST_GATES ?= u_cmul.u_pair_gate/u_icg
backend_tile_eco := $(backend)/vpu_tile/results/asap7/vpu_tile/eco
backend_top_eco := $(backend)/vpu_top/results/asap7/vpu_top/eco

# $(call backend_eco,LEVEL,SDC,LATE_GATES,SCRIPT,SETTINGS[,FROM,TO]) runs the
# ECO script on the final database of a level's variant FROM (base), then
# the final stage on its result, into the variant TO (eco)
define backend_eco
	rm -rf $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)
	mkdir -p $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)
	cp $(backend)/$(1)/results/asap7/$(1)/$(or $(6),base)/6_final.odb $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)/6_eco_input.odb
	cp $(backend)/$(1)/results/asap7/$(1)/$(or $(6),base)/6_final.sdc $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)/6_eco_input.sdc
	cp $(backend)/$(1)/results/asap7/$(1)/$(or $(6),base)/6_final.spef $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)/6_eco_input.spef
	$(call backend_orfs,$(1),$(2)) FLOW_VARIANT=$(or $(7),eco) ECO_HOLD_MARGIN=$(eco_hold_margin_$(1)) \
		ECO_SETUP_MARGIN=$(eco_setup_margin_$(1)) ECO_PORT_MARGIN=$(eco_port_margin_$(1)) ECO_REPAIR=$(ECO_REPAIR) \
		ECO_LATE_GATES='$(3)' ECO_LATE_CELL=$(ECO_LATE_CELL) $(5) \
		run RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=6_eco
	cp $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)/6_1_fill.sdc $(backend)/$(1)/results/asap7/$(1)/$(or $(7),eco)/5_route.sdc
	$(call backend_orfs,$(1),$(2)) FLOW_VARIANT=$(or $(7),eco) do-6_final.sdc do-6_report do-gds
endef

$(backend_tile)/eco.sum: flow/eco_repair.tcl flow/flat_margins.tcl FORCE | $(backend_tile)/final.done
	$(call checksum,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_REPAIR) $(ECO_LATE_GATES) $(ECO_LATE_CELL) \
		$(ECO_FAST_GATES),$(backend_tile)/final.done)
$(backend_tile)/eco.done: $(backend_tile)/eco.sum
	$(call backend_eco,vpu_tile,$(TILE_SDC),$(ECO_LATE_GATES),flow/eco_repair.tcl,ECO_FAST_GATES='$(ECO_FAST_GATES)')
	cp $< $@
eco-tile: $(backend_tile)/eco.done

clean-backend-tile:
	rm -rf $(backend)/vpu_tile $(backend_tile)

# slot top

# The top lays its own clock trunk before the tree builder and balances it
# after, then runs the shared steps (flow/vpu_top/cts_pre.tcl, cts_post.tcl).
# Its global route has layer settings of its own (flow/vpu_top/route_layers.tcl).
# The tree stage's hold repair on the port column's inputs may use the
# kit's RVT delay cells (flow/vpu_top/cts_post.tcl): on the ninth run's tree
# they took 1,571 cells where BUFx2 took 2,510.
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
backend_top_settings = PRE_CTS_TCL=$(CURDIR)/flow/vpu_top/cts_pre.tcl \
	POST_CTS_TCL=$(CURDIR)/flow/vpu_top/cts_post.tcl HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)'
backend_top_cts_flow := flow/vpu_top/cts_pre.tcl flow/vpu_top/cts_post.tcl flow/vpu_top/clock_trunk.tcl \
	flow/vpu_top/tile_clock.tcl
# The spine's global route ends with a few gcells one track over after its
# rounds of rip-up (runs/top_route_second.rst), and the detailed router is
# left to resolve them (it did, from 144). Antenna repair needs a global route without
# overflow and stops the stage otherwise (EST-0005).
#
# The top's global route also repairs slew, setup and hold on its own
# parasitics before the detailed router runs (the flow's incremental
# repair, which the tile skips): on the third route, global route's
# parasitics gave the spine's pk_mask paths -712 ps where the tree's
# placement estimate gave +30 ps (runs/top_route_third.rst). The ECO on the
# routed top then repairs what the routed wires leave.
#
# The 1,536 load and store mantissa wires (1,024 bits, 512 of them cut by a
# repeater in the bay) are routed on M6 and M7
# (flow/vpu_top/mantissa_layers.tcl, route_layers.tcl): on the fourth
# route they ran along the spine on M2 and M4, and the wire into lane 13
# reached -1.58 ns (runs/top_route_fifth.rst). Global route sees the 16
# tiles' M5 obstruction as the top's own, which keeps M6 whole over them
# (flow/vpu_top/tile_obstructions.tcl).
mantissa_settings = MANTISSA_WIRES=1536 TILE_COUNT=16
#
# The top's layer assignment is resistance-aware: on the sixth route the
# worst setup path (rst_n into the port column's clock-gate enables, -54 ps
# at sign-off) ran a 110 um wire entirely on M2. On the sixth run's tree,
# with the stage's repair, the global route's parasitics then gave the
# functional setup -0.00 ps in place of -37.9, and 129 slew misses in place
# of 206 (runs/top_route_sixth.rst). The ECO's incremental route does the
# same (flow/vpu_top/eco_repair.tcl).
top_grt_settings = ENABLE_RESISTANCE_AWARE=1
backend_top_route_settings = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/vpu_top/route_layers.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/vpu_top/route_post.tcl $(mantissa_settings) $(top_grt_settings) \
	ROUTE_ALLOW_CONGESTION=1 SKIP_ANTENNA_REPAIR=1 GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -verbose' \
	SKIP_INCREMENTAL_REPAIR=0
backend_top_route_flow := flow/vpu_top/route_layers.tcl flow/vpu_top/route_post.tcl flow/vpu_top/mantissa_layers.tcl \
	flow/vpu_top/tile_obstructions.tcl

$(backend_top)/import.sum: FORCE
	$(call checksum,,$(top)/place.done $(top_results)/3_place.odb $(top_results)/3_place.sdc)
$(backend_top)/import.done: $(backend_top)/import.sum
	$(call backend_copy,vpu_top)
	cp $< $@

$(backend_top)/cts.sum: $(top_flow) $(backend_cts_flow) $(backend_top_cts_flow) $(TOP_SDC) FORCE \
		| $(backend_top)/import.done
	$(call checksum,$(dont_use) $(backend_settings) $(backend_top_settings) TILE_CLOCK_INSERTION=$(TILE_CLOCK_INSERTION),$(backend_top)/import.done)
$(backend_top)/cts.done: $(backend_top)/cts.sum
	$(call backend_cts,vpu_top,$(TOP_SDC)) $(backend_top_settings)
	cp $< $@
cts-top: $(backend_top)/cts.done

$(backend_top)/route.sum: $(backend_route_flow) $(backend_top_route_flow) FORCE | $(backend_top)/cts.done
	$(call checksum,$(backend_route_settings) $(backend_top_route_settings),$(backend_top)/cts.done)
$(backend_top)/route.done: $(backend_top)/route.sum
	$(call backend_route,vpu_top,$(TOP_SDC)) $(backend_top_route_settings)
	cp $< $@
route-top: $(backend_top)/route.done

$(backend_top)/final.sum: FORCE | $(backend_top)/route.done
	$(call checksum,,$(backend_top)/route.done)
$(backend_top)/final.done: $(backend_top)/final.sum
	$(call backend_final,vpu_top,$(TOP_SDC))
	cp $< $@
final-top: $(backend_top)/final.done

# The same ECO on the routed top, in two rounds, the second on the first's
# routed result: the first moves cells off their detours
# (flow/vpu_top/detours.tcl) after its repair, whose timer still reads the
# detours' wires, and the second repairs on the wires routed without them.
# On the sixteenth run one round ended at -38 ps at SS, on paths that the
# first round's repair had left while the detour set its worst slack
# (runs/top_route_sixteenth.rst). The tree and route stages repair no
# setup or slew: on the third route, global route's parasitics gave the
# spine's pk_mask paths into the eastern tiles -712 ps, where the tree's
# placement estimate gave +30 ps (runs/top_route_third.rst). No clock gate
# is clocked later at the top.
ECO_TOP_LATE_GATES ?=
ECO_HOLD_BUFFER_PERCENT ?= 40
# A buffer or inverter on one of the ECO_DETOUR_PATHS worst failing setup
# paths moves to the median of its nets' other pins where that shortens
# them by ECO_DETOUR_MIN um or more (flow/vpu_top/detours.tcl).
ECO_DETOUR_PATHS ?= 500
ECO_DETOUR_MIN ?= 40
# The top ECO's repair_design takes pins within this many percent of their
# slew limit too (flow/vpu_top/eco_repair.tcl).
ECO_TOP_SLEW_MARGIN ?= 5
eco_top_settings = ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) ECO_DETOUR_PATHS=$(ECO_DETOUR_PATHS) \
	ECO_DETOUR_MIN=$(ECO_DETOUR_MIN) ECO_TOP_SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN)
$(backend_top)/eco.sum: flow/eco_repair.tcl flow/flat_margins.tcl flow/vpu_top/eco_repair.tcl flow/vpu_top/repair_guard.tcl flow/route_trial.tcl \
		flow/vpu_top/mantissa_layers.tcl flow/vpu_top/tile_obstructions.tcl \
		flow/vpu_top/detours.tcl FORCE \
		| $(backend_top)/final.done
	$(call checksum,$(ECO_TOP_HOLD_MARGIN) $(ECO_TOP_SETUP_MARGIN) $(ECO_TOP_PORT_MARGIN) $(ECO_REPAIR) $(ECO_TOP_LATE_GATES) $(ECO_LATE_CELL) \
		$(eco_top_settings) $(mantissa_settings) $(top_grt_settings) rounds=base:eco_first:eco,$(backend_top)/final.done)
$(backend_top)/eco.done: $(backend_top)/eco.sum
	$(call backend_eco,vpu_top,$(TOP_SDC),$(ECO_TOP_LATE_GATES),flow/vpu_top/eco_repair.tcl,\
		ROUTE_ALLOW_CONGESTION=1 $(eco_top_settings) $(mantissa_settings) \
		$(top_grt_settings),base,eco_first)
	$(call backend_eco,vpu_top,$(TOP_SDC),$(ECO_TOP_LATE_GATES),flow/vpu_top/eco_repair.tcl,\
		ROUTE_ALLOW_CONGESTION=1 $(eco_top_settings) $(mantissa_settings) \
		$(top_grt_settings),eco_first,eco)
	cp $< $@
eco-top: $(backend_top)/eco.done

# Clock latency and skew across the top and the tiles, one corner per
# session, on the stage CLOCK_REPORT_STAGE (4_cts, 5_route or 6_final)
CLOCK_REPORT_STAGE ?= 6_final
clock-report-top:
	$(call backend_orfs,vpu_top,$(TOP_SDC)) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report_slow CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE)
	$(call backend_orfs,vpu_top,$(TOP_SDC)) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report_fast CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE)

clean-backend-top:
	rm -rf $(backend)/vpu_top $(backend_top)
