# -----------------------------------------------------------------------------
# Makefile
# Build stages of bight_sync, redone when their inputs change
# -----------------------------------------------------------------------------

RTL_DIR   ?= rtl
BUILD_DIR ?= build/bight_sync
YOSYS     ?= yosys
OPENROAD  ?= openroad
export RTL_DIR BUILD_DIR

STAMPS    = $(BUILD_DIR)/stamps
LOGS      = $(BUILD_DIR)/logs
SETTINGS  = flow/settings.tcl
STAGE     = flow/open.tcl $(SETTINGS)
SDC       = $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan place check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_5_grid.odb
place:     $(BUILD_DIR)/3_3_place.odb check-floorplan

# ---- Content stamps ----
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so
# a stage reruns on changed content and never on a touched date. Its prerequisites are listed
# per stage below, together with FORCE.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Runs one OpenROAD stage, and fails on a constraint that matched nothing.
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "openroad $(1)"
	@$(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -40 $(LOGS)/$(1).log; exit 1)
	@if grep -E "STA-[0-9]+.* not found" $(LOGS)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# ---- Synthesis ----
$(STAMPS)/synth.sha: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/synth.tcl $(SETTINGS) FORCE
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	@echo "yosys synth"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -40 $(LOGS)/synth.log; exit 1)

# ---- Floorplan ----
$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan)

$(STAMPS)/macros.sha: $(BUILD_DIR)/2_1_floorplan.odb flow/macros.tcl $(STAGE) FORCE
$(BUILD_DIR)/2_2_macros.odb: $(STAMPS)/macros.sha
	$(call openroad_stage,macros)

$(STAMPS)/pins.sha: $(BUILD_DIR)/2_2_macros.odb flow/pins.tcl $(STAGE) FORCE
$(BUILD_DIR)/2_3_pins.odb: $(STAMPS)/pins.sha
	$(call openroad_stage,pins)

$(STAMPS)/scan.sha: $(BUILD_DIR)/2_3_pins.odb flow/scan.tcl $(STAGE) FORCE
$(BUILD_DIR)/2_4_scan.odb: $(STAMPS)/scan.sha
	$(call openroad_stage,scan)

$(STAMPS)/grid.sha: $(BUILD_DIR)/2_4_scan.odb flow/grid.tcl $(STAGE) FORCE
$(BUILD_DIR)/2_5_grid.odb: $(STAMPS)/grid.sha
	$(call openroad_stage,grid)

# ---- Placement ----
$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_5_grid.odb flow/global_place.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call openroad_stage,global_place)

$(STAMPS)/repair_design.sha: $(BUILD_DIR)/3_1_global_place.odb flow/repair_design.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_2_repair_design.odb: $(STAMPS)/repair_design.sha
	$(call openroad_stage,repair_design)

$(STAMPS)/detail_place.sha: $(BUILD_DIR)/3_2_repair_design.odb flow/detail_place.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_3_place.odb: $(STAMPS)/detail_place.sha
	$(call openroad_stage,detail_place)

# ---- Floorplan targets ----
check-floorplan: $(BUILD_DIR)/3_3_place.odb
	@$(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || (cat $(LOGS)/check_floorplan.log; exit 1)
	@grep -E "^(pass|FAIL)" $(LOGS)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)

# ---- Integration and own checks ----
include ci.mk
