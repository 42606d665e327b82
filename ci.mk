# -----------------------------------------------------------------------------
# ci.mk
# Continuous integration and own-check targets
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/bight_sync.toml
SIGNOFF_JOBS  ?= 8
CI_DIR         = build/ci

# A comma inside a call argument
, := ,

# Recipes that pipe sign-off into tee need bash's pipefail, so that a crash, a bad argument
# or a killed run keeps its exit status.
SHELL := /bin/bash

# ---- Sign-off run ----
# $(1) arguments, $(2) log. Fails on a non-zero exit and on a log with no verdict of
# PASS, OPEN or PARTIAL.
define signoff_run
	@mkdir -p $(dir $(2))
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(1) | tee $(2)
	@grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\) " $(2) || { echo "no sign-off verdict of PASS, OPEN or PARTIAL in $(2)"; exit 1; }
endef

.PHONY: ci ci-function ci-flow ci-early checks own-checks picture picture-routed signoff

# ---- Function group ----
# lock, design, bench, coverage and mutants need only the sources.
ci-function:
	$(call signoff_run,--only lock$(,)design$(,)bench$(,)coverage$(,)mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function,$(CI_DIR)/function.log)

# ---- Flow through placement ----
ci-flow: place

# ---- Early sign-off on the placed database ----
ci-early: ci-flow
	$(call signoff_run,--early $(BUILD_DIR)/3_3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_early,$(CI_DIR)/early.log)

# ---- Own checks ----
# Each runs even when one before it fails, and the list of failures ends the target.
OWN_CHECKS = reset-clocks xprop scan-shift pairs-slow pairs-fast clocks-slow clocks-fast utilization
# The slow corner's reports read the maximum-RC copy of the final extraction, the fast
# corner's the minimum-RC copy, as sign-off does.
FINAL_SPEF_slow = $(BUILD_DIR)/6_final_max_rc.spef
FINAL_SPEF_fast = $(BUILD_DIR)/6_final_min_rc.spef

checks: own-checks

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

own-reset-clocks:
	bash tests/run_reset_clocks.sh

own-xprop:
	bash tests/run_xprop.sh

own-scan-shift: $(BUILD_DIR)/6_final.odb
	bash tests/run_scan_shift.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/reports/4_1_scan_chains.rpt

own-pairs-slow own-pairs-fast: own-pairs-%: $(BUILD_DIR)/6_final.odb
	$(MAKE) --no-print-directory report-pairs REPORT_STAGE=6_final SPEF=$(FINAL_SPEF_$*) CORNER=$* MODE=func

own-clocks-slow own-clocks-fast: own-clocks-%: $(BUILD_DIR)/6_final.odb
	$(MAKE) --no-print-directory report-clocks REPORT_STAGE=6_final SPEF=$(FINAL_SPEF_$*) CORNER=$* MODE=func

own-utilization: $(BUILD_DIR)/6_final.odb
	$(MAKE) --no-print-directory report-utilization REPORT_STAGE=6_final

# ---- Full sign-off ----
# Rebuilds the block to GDS, runs every check of the command in both modes and corners,
# and then the project's own checks. A failing own check does not stop the others.
# SIGNOFF_FLAGS takes --record for a closing run, or --release in a run of its own after it.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff-command
signoff-command:
	$(call signoff_run,-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full,$(BUILD_DIR)/reports/signoff.log)

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-early; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- Layout picture ----
# Writes build/bight_sync/reports/STAGE.png; run records keep a copy.
PICTURE_STAGE ?= 3_3_place
export PICTURE_STAGE
picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	python3 flow/picture.py $(BUILD_DIR)/reports/$(PICTURE_STAGE).shapes $(BUILD_DIR)/reports/$(PICTURE_STAGE).png

# Routed picture from the GDS, Metal2 to Metal4
picture-routed: $(BUILD_DIR)/6_final.gds
	python3 flow/picture_gds.py $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/6_final.png 1200

# ---- Timing of one unit ----
# make unit-timing UNIT=header_search writes build/units/UNIT/UNIT.timing
UNIT     ?= header_search
UNIT_DIR ?= build/units/$(UNIT)
export UNIT UNIT_DIR
.PHONY: unit-timing
unit-timing:
	@mkdir -p $(UNIT_DIR)
	$(YOSYS) -c flow/unit_synth.tcl > $(UNIT_DIR)/synth.log 2>&1 || (tail -30 $(UNIT_DIR)/synth.log; exit 1)
	$(OPENROAD) -no_init -no_splash -exit flow/unit_timing.tcl > $(UNIT_DIR)/timing.log 2>&1 || (tail -30 $(UNIT_DIR)/timing.log; exit 1)
	@grep -m1 "Number of cells" $(UNIT_DIR)/$(UNIT).stat; grep -E "^(tns|wns)" $(UNIT_DIR)/$(UNIT).timing
