# make signoff: every level to GDS, signoff on each, and the own checks

# Two lanes: the levels' flows and the top's signoff run on the backend's
# eight CPUs, and the tile's signoff run and the own checks beside them on
# the other seven, so that the tile's run goes on while the top is built.
SIGNOFF_CPUS ?= 0-7
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_CPUS ?= 8-14
SIGNOFF_SIDE_JOBS ?= 7
SIGNOFF_SIDE_THREADS ?= 7
SIGNOFF_TILE_CONFIG ?= signoff/vpu_tile.toml
SIGNOFF_TILE_ECO_CONFIG ?= signoff/vpu_tile_eco.toml
SIGNOFF_TOP_CONFIG ?= signoff/vpu_top.toml
SIGNOFF_TOP_ECO_CONFIG ?= signoff/vpu_top_eco.toml
SIGNOFF_ONLY ?=
# SIGNOFF_RECORD=1 writes each whole run's figures to runs/signoff.csv
# (signoff run --record), for the closing run from an empty build/.
SIGNOFF_RECORD ?=

# ECO stages, as make targets that run on a level's routed database ahead of
# its views. The views then read VIEWS_TILE_RESULTS and VIEWS_TOP_RESULTS:
# the tile's come from its leakage-recovery ECO.
TILE_ECO_TARGETS ?= eco-tile leakage-tile
TOP_ECO_TARGETS ?= eco-top leakage-top

signoff_dir := build/signoff
signoff_status := $(signoff_dir)/status
signoff_tile_stages = synth-tile floorplan-tile place-tile abstract-tile cts-tile route-tile final-tile \
	$(TILE_ECO_TARGETS) views-tile
signoff_top_stages = synth-top floorplan-top place-top cts-top route-top final-top \
	$(TOP_ECO_TARGETS) views-top
signoff_rows = vpu_tile-flow vpu_tile-signoff vpu_tile_eco-signoff vpu_top-flow vpu_top-signoff vpu_top_eco-signoff $(own_checks)

# Parts call make through this name, so that make -n signoff lists them
# without running their stages.
signoff_make = $(MAKE) --no-print-directory

# $(call signoff_flow,LEVEL,STAGES) runs a level's stages in order up to the
# first that fails
define signoff_flow
	@mkdir -p $(signoff_status); \
	log=$(signoff_dir)/$(1)_flow.log; \
	: > $$log; \
	start=$$(date +%s); \
	result=PASS; \
	for stage in $(2); do \
		echo "=== make $$stage" >> $$log; \
		if ! taskset -c $(BACKEND_CPUS) $(signoff_make) $$stage >> $$log 2>&1; then \
			result=FAIL; \
			break; \
		fi; \
	done; \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	if [ $$result = PASS ]; then \
		detail="$(firstword $(2)) to $(lastword $(2)) in $$minutes min"; \
	else \
		detail="stopped in $$stage after $$minutes min, see $$log"; \
	fi; \
	printf '%s\n%s\n' $$result "$$detail" > $(signoff_status)/$(1)-flow
endef

# The last line of a signoff run, shortened to its verdict and the first
# few failed and open checks
signoff_counts = awk '{ \
	word = $$2; sub(/:$$/, "", word); sub(/^[^:]*: /, ""); count = split($$0, parts, "; "); text = ""; passed = ""; \
	for (i = 1; i <= count; i++) { \
		if (parts[i] ~ /^(failed|open): /) { \
			split(parts[i], pair, ": "); total = split(pair[2], names, ", "); list = names[1]; \
			for (j = 2; j <= total && j <= 4; j++) list = list ", " names[j]; \
			if (total > 4) list = list ", +" (total - 4); \
			text = text pair[1] " " total " (" list "); "; \
		} else if (parts[i] ~ / passed$$/) { \
			passed = parts[i]; \
		} \
	} \
	print word ": " (text passed == "" ? $$0 : text passed); }'

# $(call signoff_run,LEVEL,CONFIG) runs signoff on a level. Its OPEN is
# pending here. SIGNOFF_ONLY passes --only, for a quick look while working,
# and such a run can't pass.
define signoff_run
	@mkdir -p $(signoff_status); \
	log=$(signoff_dir)/$(1)_signoff.log; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(2) -j $(SIGNOFF_JOBS) --out $(signoff_dir)/$(1) \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))$(if $(SIGNOFF_RECORD), --record) > $$log 2>&1; \
	verdict=$$(grep '^SIGNOFF ' $$log | tail -n 1); \
	case "$$verdict" in \
		"SIGNOFF PASS"*) result=PASS ;; \
		"SIGNOFF OPEN"*) result=pending ;; \
		*) result=FAIL ;; \
	esac; \
	if [ -z "$$verdict" ]; then \
		detail="no verdict, see $$log"; \
	else \
		detail=$$(echo "$$verdict" | $(signoff_counts)); \
	fi; \
	printf '%s\n%s\n' $$result "$$detail" > $(signoff_status)/$(1)-signoff
endef

.PHONY: signoff signoff-tile-flow signoff-tile-run signoff-top-flow signoff-top-run signoff-top-eco-run signoff-checks \
	signoff-summary signoff-pending-selftest

signoff_side = SIGNOFF_CPUS=$(SIGNOFF_SIDE_CPUS) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) \
	CHECKS_THREADS=$(SIGNOFF_SIDE_THREADS)

# Every part runs, whatever the earlier ones gave. The tile's signoff runs
# go beside the top's flow; the own checks and then the top ECO's run beside
# the closed top's run.
signoff:
	@rm -rf $(signoff_status)
	-@$(MAKE) --no-print-directory signoff-tile-flow
	-@$(MAKE) --no-print-directory signoff-tile-run $(signoff_side) & \
		$(MAKE) --no-print-directory signoff-top-flow; \
		wait
	-@{ $(MAKE) --no-print-directory signoff-checks $(signoff_side); \
		$(MAKE) --no-print-directory signoff-top-eco-run $(signoff_side); } & \
		$(MAKE) --no-print-directory signoff-top-run; \
		wait
	@$(MAKE) --no-print-directory signoff-summary

signoff-tile-flow:
	$(call signoff_flow,vpu_tile,$(signoff_tile_stages))

# the closed tile, then its leakage-recovery ECO, whose [frozen] table
# starts from the closed tile
signoff-tile-run:
	$(call signoff_run,vpu_tile,$(SIGNOFF_TILE_CONFIG))
	$(call signoff_run,vpu_tile_eco,$(SIGNOFF_TILE_ECO_CONFIG))

signoff-top-flow:
	$(call signoff_flow,vpu_top,$(signoff_top_stages))

signoff-top-run:
	$(call signoff_run,vpu_top,$(SIGNOFF_TOP_CONFIG))

# the top's leakage-recovery ECO, whose [frozen] table starts from the
# closed top
signoff-top-eco-run:
	$(call signoff_run,vpu_top_eco,$(SIGNOFF_TOP_ECO_CONFIG))

# The project's own checks, on the routed netlists too. A check is pending
# when every failing item that it names (a FAIL line that starts with a key
# such as flat-timing/func/slow/setup) is under a row of signoff/pending, and
# a row of a check under which nothing fails is a failure, as in signoff
# (checks/pending_items.py).
signoff-checks:
	@mkdir -p $(signoff_dir)/checks $(signoff_status); \
	for check in $(own_checks); do \
		log=$(signoff_dir)/checks/$$check.log; \
		taskset -c $(SIGNOFF_CPUS) $(signoff_make) $$check NETLIST=1 > $$log 2>&1; \
		status=$$?; \
		$(PYTHON) checks/pending_items.py $$check $$status $$log signoff/pending > $(signoff_status)/$$check \
			|| printf 'FAIL\nchecks/pending_items.py could not judge %s, see %s\n' $$check $$log > $(signoff_status)/$$check; \
	done

# The pending rule on made-up logs of flat timing (tests/cases/pending_*)
pending_case = $(PYTHON) checks/pending_items.py flat-timing 2 tests/cases/pending_$(1).log tests/cases/pending_$(2)

signoff-pending-selftest:
	@covered=$$($(call pending_case,failures,covered)); \
	partial=$$($(call pending_case,failures,partial)); \
	timeout=$$($(call pending_case,timeout,covered)); \
	printf 'covered: %s\npartial: %s\ntimeout: %s\n' "$$(echo $$covered)" "$$(echo $$partial)" "$$(echo $$timeout)"; \
	if [ "$$(echo "$$covered" | head -n 1)" = pending ] \
		&& [ "$$(echo "$$partial" | head -n 1)" = FAIL ] \
		&& echo "$$partial" | grep -q 'not in signoff/pending: flat-timing/shift/slow/unclocked' \
		&& echo "$$partial" | grep -q 'nothing fails under the pending row flat-timing/func/fast/hold: remove the row' \
		&& echo "$$partial" | grep -q 'nothing fails under the pending row flat-timing: remove the row' \
		&& [ "$$(echo "$$timeout" | head -n 1)" = FAIL ] \
		&& echo "$$timeout" | grep -q 'FAIL slow shift, see'; then \
		echo "pending_selftest: PASS"; \
	else \
		echo "pending_selftest: FAIL"; \
		exit 1; \
	fi

# One row a part, in build/signoff/summary.txt. A part without a status did
# not run, which is a failure. As with signoff's OPEN, misses that are all on
# the pending list leave the exit status at 0.
signoff-summary:
	@mkdir -p $(signoff_dir); \
	summary=$(signoff_dir)/summary.txt; \
	passed=0; pending=0; failed=0; \
	{ \
		echo "make signoff, $$(date -u '+%Y-%m-%d %H:%M UTC') (flow/signoff.mk)"; \
		echo; \
		printf '%-22s %-8s %s\n' Part Result Detail; \
		for row in $(signoff_rows); do \
			result=FAIL; \
			detail="did not run"; \
			if [ -s $(signoff_status)/$$row ]; then \
				{ read -r result; read -r detail; } < $(signoff_status)/$$row; \
			fi; \
			case $$result in \
				PASS) passed=$$((passed + 1)) ;; \
				pending) pending=$$((pending + 1)) ;; \
				*) result=FAIL; failed=$$((failed + 1)) ;; \
			esac; \
			printf '%-22s %-8s %s\n' "$$(echo $$row | sed 's/^\(vpu_[a-z_]*\)-/\1 /')" $$result "$$detail"; \
		done; \
		if [ $$failed -gt 0 ]; then \
			verdict="FAIL, not signed off"; \
		elif [ $$pending -gt 0 ]; then \
			verdict="OPEN, not signed off"; \
		else \
			verdict="PASS"; \
		fi; \
		echo; \
		echo "$$verdict: $$passed passed, $$pending pending, $$failed failed"; \
	} > $$summary; \
	cat $$summary; \
	[ $$failed -eq 0 ]
