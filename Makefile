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
STAGE     = flow/open.tcl flow/rc.tcl $(SETTINGS)
SDC       = $(sort $(wildcard constraints/*.sdc))
TIMING    = flow/timing_table.tcl

.PHONY: synth floorplan place clock route eco eco-fast eco-shift gds views check-floorplan clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_6_clock_source.odb
place:     $(BUILD_DIR)/3_3_place.odb check-floorplan
clock:     $(BUILD_DIR)/4_6_shift_repair.odb
route:     $(BUILD_DIR)/5_2_detail_route.odb
eco:       $(BUILD_DIR)/5_3_eco_slow.odb
eco-fast:  $(BUILD_DIR)/5_3_eco_fast.odb
eco-shift: $(BUILD_DIR)/5_3_eco.odb
gds:       $(BUILD_DIR)/6_final.gds
views:     $(BUILD_DIR)/views/bight_sync_fast.lib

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

$(STAMPS)/clock_source.sha: $(BUILD_DIR)/2_5_grid.odb flow/clock_source.tcl $(STAGE) FORCE
$(BUILD_DIR)/2_6_clock_source.odb: $(STAMPS)/clock_source.sha
	$(call openroad_stage,clock_source)

# ---- Placement ----
$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_6_clock_source.odb flow/global_place.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call openroad_stage,global_place)

$(STAMPS)/repair_design.sha: $(BUILD_DIR)/3_1_global_place.odb flow/repair_design.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_2_repair_design.odb: $(STAMPS)/repair_design.sha
	$(call openroad_stage,repair_design)

$(STAMPS)/detail_place.sha: $(BUILD_DIR)/3_2_repair_design.odb flow/detail_place.tcl $(TIMING) $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/3_3_place.odb: $(STAMPS)/detail_place.sha
	$(call openroad_stage,detail_place)

# ---- Scan and clock trees ----
$(STAMPS)/scan_chains.sha: $(BUILD_DIR)/3_3_place.odb flow/scan_chains.tcl flow/mode_free_repair.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_1_scan_chains.odb: $(STAMPS)/scan_chains.sha
	$(call openroad_stage,scan_chains)

$(STAMPS)/clock_tree.sha: $(BUILD_DIR)/4_1_scan_chains.odb flow/clock_tree.tcl flow/mode_free_repair.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_2_clock_tree.odb: $(STAMPS)/clock_tree.sha
	$(call openroad_stage,clock_tree)

$(STAMPS)/clock_balance.sha: $(BUILD_DIR)/4_2_clock_tree.odb flow/clock_balance.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_3_clock_balance.odb: $(STAMPS)/clock_balance.sha
	$(call openroad_stage,clock_balance)

$(STAMPS)/clock_repair.sha: $(BUILD_DIR)/4_3_clock_balance.odb flow/clock_repair.tcl flow/rebuffer_chains.tcl $(TIMING) $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_4_clock_repair.odb: $(STAMPS)/clock_repair.sha
	$(call openroad_stage,clock_repair)

$(STAMPS)/hold_repair.sha: $(BUILD_DIR)/4_4_clock_repair.odb flow/hold_repair.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_5_hold_repair.odb: $(STAMPS)/hold_repair.sha
	$(call openroad_stage,hold_repair)

$(STAMPS)/shift_repair.sha: $(BUILD_DIR)/4_5_hold_repair.odb flow/shift_repair.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/4_6_shift_repair.odb: $(STAMPS)/shift_repair.sha
	$(call openroad_stage,shift_repair)

# ---- Routing ----
$(STAMPS)/global_route.sha: $(BUILD_DIR)/4_6_shift_repair.odb flow/global_route.tcl flow/rebuffer_chains.tcl $(TIMING) $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/global_route.sha
	$(call openroad_stage,global_route)

$(STAMPS)/detail_route.sha: $(BUILD_DIR)/5_1_global_route.odb flow/detail_route.tcl $(STAGE) FORCE
$(BUILD_DIR)/5_2_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call openroad_stage,detail_route)

# The ECO runs one corner a session, slow on the detailed route, fast on that result, and
# the fast corner again in shift mode.
$(STAMPS)/eco_slow.sha: $(BUILD_DIR)/5_2_detail_route.odb flow/eco.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/5_3_eco_slow.odb: $(STAMPS)/eco_slow.sha
	@mkdir -p $(LOGS)
	@echo "openroad eco slow"
	@ECO_CORNER=slow $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $(LOGS)/eco_slow.log 2>&1 || (tail -40 $(LOGS)/eco_slow.log; exit 1)

$(STAMPS)/eco_fast.sha: $(BUILD_DIR)/5_3_eco_slow.odb flow/eco.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/5_3_eco_fast.odb: $(STAMPS)/eco_fast.sha
	@echo "openroad eco fast"
	@ECO_CORNER=fast $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $(LOGS)/eco_fast.log 2>&1 || (tail -40 $(LOGS)/eco_fast.log; exit 1)

$(STAMPS)/eco_shift.sha: $(BUILD_DIR)/5_3_eco_fast.odb flow/eco.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco_shift.sha
	@echo "openroad eco shift"
	@ECO_CORNER=fast ECO_MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $(LOGS)/eco_shift.log 2>&1 || (tail -40 $(LOGS)/eco_shift.log; exit 1)

# ---- Final views ----
$(STAMPS)/final.sha: $(BUILD_DIR)/5_3_eco.odb flow/final.tcl $(TIMING) $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call openroad_stage,final)

# The final stage writes its corner copies of the extraction beside the database.
$(BUILD_DIR)/6_final_max_rc.spef $(BUILD_DIR)/6_final_min_rc.spef: $(BUILD_DIR)/6_final.odb ;

$(STAMPS)/gds.sha: $(BUILD_DIR)/6_final.odb flow/stream_gds.py FORCE
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	@echo "klayout gds"
	@python3 flow/stream_gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

# ---- Hand-off views ----
# GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC. The fast model is
# written in a session of its own after the slow one.
$(STAMPS)/views.sha: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final_max_rc.spef \
                    $(BUILD_DIR)/6_final_min_rc.spef flow/views.tcl $(STAGE) $(SDC) FORCE
$(BUILD_DIR)/views/bight_sync_fast.lib: $(STAMPS)/views.sha
	@mkdir -p $(BUILD_DIR)/views $(LOGS)
	@echo "openroad views"
	@VIEW_CORNER=slow $(OPENROAD) -no_init -no_splash -exit flow/views.tcl > $(LOGS)/views_slow.log 2>&1 || (tail -20 $(LOGS)/views_slow.log; exit 1)
	@VIEW_CORNER=fast $(OPENROAD) -no_init -no_splash -exit flow/views.tcl > $(LOGS)/views_fast.log 2>&1 || (tail -20 $(LOGS)/views_fast.log; exit 1)
	@cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/bight_sync.gds

# ---- Floorplan targets ----
# A failed item passes the target only while signoff/pending lists it as own-floorplan-ITEM
# with its figure and cause. Every other failure, and a check that does not finish, fails.
check-floorplan: $(BUILD_DIR)/3_3_place.odb
	@$(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E "^(pass|FAIL)" $(LOGS)/check_floorplan.log; \
	if ! grep -qE "^(pass|FAIL)  supplies " $(LOGS)/check_floorplan.log; then \
	    cat $(LOGS)/check_floorplan.log; echo "floorplan check did not finish"; exit 1; \
	fi; \
	unlisted=""; \
	for item in $$(awk '$$1 == "FAIL" {print $$2}' $(LOGS)/check_floorplan.log); do \
	    if grep -q "^own-floorplan-$$item " signoff/pending; then \
	        echo "FAIL $$item is listed in signoff/pending as own-floorplan-$$item"; \
	    else \
	        unlisted="$$unlisted $$item"; \
	    fi; \
	done; \
	if [ -n "$$unlisted" ]; then echo "floorplan check failed on items not in signoff/pending:$$unlisted"; exit 1; fi; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(LOGS)/check_floorplan.log; then \
	    echo "floorplan check exited $$status without a failed item"; exit 1; \
	fi

clean:
	rm -rf $(BUILD_DIR)

# ---- Integration and own checks ----
include ci.mk
include checks.mk
