# ==============================================================
# own_checks.mk  Project checks beside the sign-off command
# ==============================================================

# Included by the top Makefile. Each check prints one verdict line and
# fails the target when it fails or cannot run.

OWN_DB        ?= build/nosean_ctd-g900/6_final.odb
OWN_NETLIST   ?= build/nosean_ctd-g900/6_final.v
OWN_PLACED_DB ?= build/nosean_ctd-g900/3_place.odb
OWN_SYNTH     ?= build/nosean_ctd-g900/1_synth.v
OWN_CHAINS    ?= handoff/nosean_ctd.scan
OWN_BUMPS     ?= signoff/nosean_ctd.bumps.toml
OWN_SPEF      ?= build/nosean_ctd-g900/6_final.spef
OWN_WORK      ?= build/owncheck
OWN_THREADS   ?= 4

OWN_METRICS = THREADS=$(OWN_THREADS) METRICS_DB=$(OWN_DB) METRICS_PLACED_DB=$(OWN_PLACED_DB) \
              METRICS_CHAINS=$(OWN_CHAINS) METRICS_SPEF=$(OWN_SPEF) openroad -exit -no_init tests/metrics/metrics.tcl

.PHONY: own-checks own-checks-negative own-scan-shift own-xcheck own-metrics own-ir-shift

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The final netlist, or one written from OWN_DB when OWN_NETLIST is empty
OWN_SHIFT_SOURCE = $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST),--odb $(OWN_DB))

own-scan-shift:
	python3 tests/scan_shift/run_scan_shift.py $(OWN_SHIFT_SOURCE) --chains $(OWN_CHAINS) --work $(OWN_WORK)/scan_shift

own-xcheck:
	python3 tests/xcheck/run_xcheck.py --work $(OWN_WORK)/xcheck
	python3 tests/xcheck/run_xcheck.py --netlist $(OWN_SYNTH) --work $(OWN_WORK)/xcheck
	$(if $(OWN_NETLIST),python3 tests/xcheck/run_xcheck.py --netlist $(OWN_NETLIST) --work $(OWN_WORK)/xcheck_final)

own-metrics:
	@mkdir -p $(OWN_WORK)
	@$(OWN_METRICS) > $(OWN_WORK)/metrics.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|INFO) ' $(OWN_WORK)/metrics.log; \
	grep '^metrics: ' $(OWN_WORK)/metrics.log || echo "metrics: FAIL (cannot run; see $(OWN_WORK)/metrics.log)"; \
	exit $$status

own-ir-shift:
	THREADS=$(OWN_THREADS) python3 tests/ir_shift/run_ir_shift.py --odb $(OWN_DB) --bumps $(OWN_BUMPS) \
	    --work $(OWN_WORK)/ir_shift $(if $(OWN_SPEF),--spef $(OWN_SPEF))

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in own-scan-shift own-xcheck own-metrics own-ir-shift; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL ($$failed )"; exit 1; fi; \
	echo "own checks: PASS"

# --------------------------------------------------------------
# Negative checks
# --------------------------------------------------------------

# Each check is run once on a bad input and must fail on it: a chain
# description with a wrong inversion, length and group; the RTL with no
# core reset; a database with too many SLVT cells, a flop on the wrong
# group clock and an open chain; the grid fed at one point per rail.
own-checks-negative:
	python3 tests/scan_shift/run_scan_shift.py $(OWN_SHIFT_SOURCE) --chains $(OWN_CHAINS) \
	    --work $(OWN_WORK)/scan_shift_negative --corrupt
	python3 tests/xcheck/run_xcheck.py --work $(OWN_WORK)/xcheck --negative
	@mkdir -p $(OWN_WORK)
	@METRICS_NEGATIVE=1 $(OWN_METRICS) > $(OWN_WORK)/metrics_negative.log 2>&1; \
	if grep -q '^FAIL slvt_share' $(OWN_WORK)/metrics_negative.log && \
	   grep -q '^FAIL scan_chains' $(OWN_WORK)/metrics_negative.log && \
	   grep -q '^metrics: FAIL' $(OWN_WORK)/metrics_negative.log; then \
	    echo "metrics negative: PASS (SLVT share and chains fail on the corrupted database)"; \
	else \
	    echo "metrics negative: FAIL (see $(OWN_WORK)/metrics_negative.log)"; exit 1; \
	fi
	THREADS=$(OWN_THREADS) python3 tests/ir_shift/run_ir_shift.py --odb $(OWN_DB) --bumps $(OWN_BUMPS) \
	    --work $(OWN_WORK)/ir_shift_negative --negative $(if $(OWN_SPEF),--spef $(OWN_SPEF))
