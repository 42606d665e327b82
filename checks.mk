# -----------------------------------------------------------------------------
# checks.mk
# Clock pair, clock tree and utilization reports
# -----------------------------------------------------------------------------

REPORT_STAGE ?= 6_final
REPORT_ODB   ?= $(BUILD_DIR)/$(REPORT_STAGE).odb
SPEF         ?=
CORNER       ?= slow
MODE         ?= func
CLOCKS       ?= propagated
REPORTS       = $(BUILD_DIR)/reports

.PHONY: report-pairs report-clocks report-utilization

# Runs one report script and prints its table, or the end of its log on a failure.
define report_script
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "openroad $(1) $(REPORT_STAGE) $(MODE) $(CORNER)"
	@ODB=$(REPORT_ODB) SPEF=$(SPEF) CORNER=$(CORNER) MODE=$(MODE) CLOCKS=$(CLOCKS) OUT=$(REPORTS)/$(2) \
	    $(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	    || (tail -40 $(LOGS)/$(1).log; exit 1)
	@cat $(REPORTS)/$(2)
endef

report-pairs:
	$(call report_script,report_clock_pairs,clock_pairs_$(REPORT_STAGE)_$(MODE)_$(CORNER).rpt)

report-clocks:
	$(call report_script,report_clocks,clocks_$(REPORT_STAGE)_$(MODE)_$(CORNER).rpt)

report-utilization:
	$(call report_script,report_utilization,utilization_$(REPORT_STAGE).rpt)
