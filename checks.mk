# -----------------------------------------------------------------------------
# checks.mk
# Clock pair, clock tree, utilization and clock gate reports
# -----------------------------------------------------------------------------

REPORT_STAGE ?= 6_final
REPORT_ODB   ?= $(BUILD_DIR)/$(REPORT_STAGE).odb
SPEF         ?=
CORNER       ?= slow
MODE         ?= func
CLOCKS       ?= propagated
REPORTS       = $(BUILD_DIR)/reports

.PHONY: report-pairs report-clocks report-utilization report-clock-segments report-gate-levels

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

report-clock-segments:
	$(call report_script,report_clock_segments,clock_segments_$(REPORT_STAGE)_$(CORNER).rpt)

report-utilization:
	$(call report_script,report_utilization,utilization_$(REPORT_STAGE).rpt)

# Reads the RTL in RTL_DIR and fails when a clock gate is clocked by another gate.
report-gate-levels:
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "yosys report_gate_levels $(RTL_DIR)"
	@$(YOSYS) -q -c flow/report_gate_levels.tcl > $(LOGS)/report_gate_levels.log 2>&1 \
	    || (grep -v " 1  clocks\." $(REPORTS)/gate_levels.rpt; tail -5 $(LOGS)/report_gate_levels.log; exit 1)
	@tail -3 $(REPORTS)/gate_levels.rpt
