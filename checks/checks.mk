# The project's own checks beside sign-off

CHECKS_THREADS ?= 3

# Final views of both levels (flow/views.mk), and the tile's routed database
CHECKS_TILE_NETLIST ?= $(VIEWS_HOME)/vpu_tile/vpu_tile.v
CHECKS_TOP_NETLIST ?= $(VIEWS_HOME)/vpu_top/vpu_top.v
CHECKS_TILE_SPEF ?= $(VIEWS_HOME)/vpu_tile/vpu_tile.spef
CHECKS_TOP_SPEF ?= $(VIEWS_HOME)/vpu_top/vpu_top.spef
CHECKS_TILE_ODB ?= $(VIEWS_TILE_RESULTS)/$(VIEWS_STAGE).odb

# NETLIST=1 adds a four-state run of the routed netlists (the top's and the
# tile's) to the RTL's. VT_REPORT_ONLY=1 prints the Vt shares without holding
# them, for use before the leakage-recovery ECO. NO_SPEF=1 times placed
# netlists without parasitics and with ideal clocks.
NETLIST ?=
VT_REPORT_ONLY ?=
NO_SPEF ?=

own_checks := four-state scan-shift utilization vt-shares flat-timing

.PHONY: checks $(own_checks) flat-timing-selftest flat-margins-selftest

four-state:
	checks/four_state
	$(if $(NETLIST),checks/four_state $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST))

scan-shift:
	checks/scan_shift tile $(CHECKS_TILE_NETLIST)
	checks/scan_shift top $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST)

utilization:
	ODB=$(CHECKS_TILE_ODB) openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit checks/utilization.tcl

vt-shares:
	checks/vt_shares.py --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST) \
		$(if $(filter 1,$(VT_REPORT_ONLY)),--report-only)

# Flat timing reads SEQ libraries in which the clock gates pass the clock
# with SE or ENA constant (flow/seq_libraries.sh), as the leakage-recovery
# ECO does.
kit_libraries := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_timing_dir := build/checks/flat_timing

# One sta session for each corner and mode
flat-timing:
	@mkdir -p $(flat_timing_dir)
	@flow/seq_libraries.sh $(kit_libraries) $(flat_timing_dir)/lib
	@failed=0; \
	for corner in slow typical fast; do \
		for mode in func shift; do \
			log=$(flat_timing_dir)/$${corner}_$$mode.log; \
			CORNER=$$corner MODE=$$mode NO_SPEF=$(NO_SPEF) FLOW_HOME=$(FLOW_HOME) SEQ_LIB_DIR=$(flat_timing_dir)/lib \
			TOP_NETLIST=$(CHECKS_TOP_NETLIST) TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
			TOP_SPEF=$(CHECKS_TOP_SPEF) TILE_SPEF=$(CHECKS_TILE_SPEF) \
			timeout 3600 sta -no_splash -no_init -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl \
				> $$log 2>&1; \
			status=$$?; \
			grep '^flat_timing' $$log; \
			if [ $$status -ne 0 ]; then \
				failed=1; \
				grep -q '^flat_timing: FAIL' $$log || echo "flat_timing: FAIL $$corner $$mode, see $$log"; \
			elif ! grep -q '^flat_timing: PASS' $$log || grep -q '^flat_timing: FAIL' $$log; then \
				failed=1; \
				echo "flat_timing: FAIL $$corner $$mode, no verdict, see $$log"; \
			fi; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# Flat timing's own procedures on one clock gate and one scan flip-flop in
# scan shift (tests/cases/gated_scan_flop.*). With the stock SEQ libraries the
# flip-flop must fail as unclocked, and with the copies it must be timed.
flat_timing_case_dir := build/checks/flat_timing_selftest
flat_timing_case = CORNER=slow MODE=shift FLOW_HOME=$(FLOW_HOME) CASE_TOP=gated_scan_flop \
	CASE_NETLIST=tests/cases/gated_scan_flop.v CASE_SDC=tests/cases/gated_scan_flop.sdc \
	timeout 300 sta -no_splash -no_init -threads $(CHECKS_THREADS) -exit checks/flat_timing_case.tcl

flat-timing-selftest:
	@mkdir -p $(flat_timing_case_dir)
	@flow/seq_libraries.sh $(kit_libraries) $(flat_timing_case_dir)/lib
	@cd $(flat_timing_case_dir) && rm -f stock.log stock.rpt copies.log copies.rpt
	@SEQ_LIB_DIR=$(kit_libraries) CASE_REPORT=$(flat_timing_case_dir)/stock.rpt $(flat_timing_case) \
		> $(flat_timing_case_dir)/stock.log 2>&1; \
	stock=$$?; \
	SEQ_LIB_DIR=$(flat_timing_case_dir)/lib CASE_REPORT=$(flat_timing_case_dir)/copies.rpt $(flat_timing_case) \
		> $(flat_timing_case_dir)/copies.log 2>&1; \
	copies=$$?; \
	cd $(flat_timing_case_dir); \
	sed 's/^/stock libraries: /' stock.log | grep 'flat_timing'; \
	sed 's/^/copies: /' copies.log | grep 'flat_timing'; \
	if [ $$stock -ne 0 ] \
		&& grep -qx 'flat_timing: FAIL flat-timing/shift/slow/unclocked 1 register without a clock arrival (flop/CLK)' stock.log \
		&& grep -qx 'flat_timing: FAIL flat-timing/shift/slow/unconstrained 1 endpoint (q)' stock.log \
		&& [ $$copies -eq 0 ] \
		&& grep -q ', 1 of 1 registers clocked, 0 unconstrained endpoints' copies.log \
		&& grep -qx 'flat_timing: PASS slow shift' copies.log \
		&& grep -q '^Endpoint: flop (rising edge-triggered flip-flop clocked by clk)' copies.rpt; then \
		echo "flat_timing_selftest: PASS the gated flip-flop fails as unclocked with the stock libraries and is timed with the copies"; \
	else \
		echo "flat_timing_selftest: FAIL see $(flat_timing_case_dir)"; \
		exit 1; \
	fi

# The port margin and block derate that the top's ECO and leakage-recovery
# ECO take for flat timing (flow/flat_margins.tcl), on the same netlist
flat_margins_case_dir := build/checks/flat_margins_selftest
flat-margins-selftest:
	@mkdir -p $(flat_margins_case_dir)
	@FLOW_HOME=$(FLOW_HOME) timeout 300 openroad -no_splash -no_init -threads 1 -exit \
		tests/cases/flat_margins_case.tcl > $(flat_margins_case_dir)/case.log 2>&1; \
	status=$$?; \
	grep '^flat_margins_case' $(flat_margins_case_dir)/case.log; \
	if [ $$status -eq 0 ] && grep -qx 'flat_margins_case: PASS' $(flat_margins_case_dir)/case.log; then \
		echo "flat_margins_selftest: PASS"; \
	else \
		echo "flat_margins_selftest: FAIL see $(flat_margins_case_dir)/case.log"; \
		exit 1; \
	fi

# Every check, one line each
checks:
	@mkdir -p build/checks
	@passed=0; failed=0; \
	for check in $(own_checks); do \
		log=build/checks/$$check.log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then \
			verdict=passed; passed=$$((passed + 1)); \
		else \
			verdict=FAILED; failed=$$((failed + 1)); \
		fi; \
		printf '%-12s %-7s %s\n' $$check $$verdict "$$(grep -v '^make' $$log | tail -n 1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
