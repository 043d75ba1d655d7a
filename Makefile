# Fosston-VCS build

DESIGN           := fosston_vcs
BUILD_DIR        ?= build/$(DESIGN)
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
BANK_QUEUE_DEPTH ?= 8
THREADS          ?= 8

export FLOW_HOME
export BUILD_DIR RTL_FILES BANK_QUEUE_DEPTH THREADS

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS    := yosys -q
STAMPS   := $(BUILD_DIR)/stamps

SETUP           := flow/setup.tcl
SYNTH_INPUTS    := $(SETUP) flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/pin_order.cfg flow/rules.tcl \
                   flow/scan_swap.tcl $(BUILD_DIR)/1_synth.v
PDN_INPUTS       = $(SETUP) flow/pdn.tcl $(BUILD_DIR)/2_floorplan.odb
PLACE_INPUTS     = $(SETUP) flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc $(BUILD_DIR)/3_pdn.odb
CLOCK_INPUTS     = $(SETUP) flow/clock.tcl constraints/func.sdc $(BUILD_DIR)/4_place.odb
ROUTE_INPUTS     = $(SETUP) flow/route.tcl constraints/func.sdc $(BUILD_DIR)/5_clock.odb
FINISH_INPUTS    = $(SETUP) flow/finish.tcl constraints/func.sdc $(BUILD_DIR)/6_route.odb

.PHONY: synth floorplan pdn place clock route finish gds ci-flow check-floorplan \
        check-floorplan-bad clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
clock: $(BUILD_DIR)/5_clock.odb
route: $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/7_final.odb

# Content stamps: each holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on a change of content, never of date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call stamp,$@,$(SYNTH_INPUTS),depth=$(BANK_QUEUE_DEPTH) $(shell yosys -V))
$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(shell openroad -version))
$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$(PDN_INPUTS),$(shell openroad -version))
$(STAMPS)/place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(shell openroad -version))
$(STAMPS)/clock.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$@,$(CLOCK_INPUTS),$(shell openroad -version))
$(STAMPS)/route.sha: $(BUILD_DIR)/5_clock.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(shell openroad -version))
$(STAMPS)/finish.sha: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(FINISH_INPUTS),$(shell openroad -version))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD_DIR)/logs
	$(YOSYS) -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/2_floorplan.log; exit 1; }

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/logs/3_pdn.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/3_pdn.log; exit 1; }

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl > $(BUILD_DIR)/logs/4_place.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/4_place.log; exit 1; }

$(BUILD_DIR)/5_clock.odb: $(STAMPS)/clock.sha
	$(OPENROAD) flow/clock.tcl > $(BUILD_DIR)/logs/5_clock.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/5_clock.log; exit 1; }

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl > $(BUILD_DIR)/logs/6_route.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_route.log; exit 1; }

$(BUILD_DIR)/7_final.odb: $(STAMPS)/finish.sha
	$(OPENROAD) flow/finish.tcl > $(BUILD_DIR)/logs/7_finish.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/7_finish.log; exit 1; }

# GDS: the platform's layer map with the LVT and SLVT cell layouts; the fake macros have
# no layout, so their cells are allowed to stay empty
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
gds: $(BUILD_DIR)/7_final.gds
$(BUILD_DIR)/7_final.gds: $(BUILD_DIR)/7_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/7_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/7_gds.log 2>&1

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl

# The check must reject a placed database with a rotated bank macro
check-floorplan-bad: $(BUILD_DIR)/4_place.odb
	mkdir -p $(BUILD_DIR)/tests
	CASE_ODB=$(BUILD_DIR)/tests/rotated_bank.odb $(OPENROAD) tests/cases/rotated_bank.tcl > $(BUILD_DIR)/tests/rotated_bank.log 2>&1
	if CHECK_ODB=$(BUILD_DIR)/tests/rotated_bank.odb $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/tests/check_rotated_bank.log 2>&1; then \
	    echo "check_floorplan passed a rotated bank"; exit 1; fi
	grep -q "FAIL macro_orientation" $(BUILD_DIR)/tests/check_rotated_bank.log
	@echo "check_floorplan rejects a rotated bank as expected"

ci-flow: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) check-floorplan-bad
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb

clean-flow:
	rm -rf $(BUILD_DIR)

# Function checks and unit tests
.PHONY: ci ci-function unit
ci: unit ci-function ci-flow

unit:
	SEEDS=1 tests/unit/run.sh
	tests/unit/run_core.sh bank build/unit/bank
	tests/unit/run_core.sh smoke build/unit/smoke
	tests/unit/run_core.sh directed build/unit/directed
	tests/unit/run_core.sh directed build/unit/directed2 -GBANK_QUEUE_DEPTH=2

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/ci-function
