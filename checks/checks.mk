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

.PHONY: checks $(own_checks)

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

# One sta session for each corner and mode
flat-timing:
	@mkdir -p build/checks/flat_timing
	@failed=0; \
	for corner in slow typical fast; do \
		for mode in func shift; do \
			log=build/checks/flat_timing/$${corner}_$$mode.log; \
			CORNER=$$corner MODE=$$mode NO_SPEF=$(NO_SPEF) \
			TOP_NETLIST=$(CHECKS_TOP_NETLIST) TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
			TOP_SPEF=$(CHECKS_TOP_SPEF) TILE_SPEF=$(CHECKS_TILE_SPEF) \
			timeout 3600 sta -no_splash -no_init -threads $(CHECKS_THREADS) -exit checks/flat_timing.tcl \
				> $$log 2>&1 || failed=1; \
			grep '^flat_timing' $$log || { echo "flat_timing: FAIL $$corner $$mode, see $$log"; failed=1; }; \
		done; \
	done; \
	[ $$failed -eq 0 ]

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
