# Fosston-VCS build

include flow/common.mk

RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
BANK_QUEUE_DEPTH ?= 8
# Clock trunk scheme. 2 (the default) places the trunk cells clear of the supply and apart,
# and routes the trunk as straight stacks to M6 and M7 apart from the other nets; 0 is release
# 1.0's flow, whose router leaves trunk wires below M6; 1 walls the trunk pins for routing (it
# misses, and stays for the record)
TRUNK_SCHEME     ?= 2

export RTL_FILES BANK_QUEUE_DEPTH TRUNK_SCHEME

YOSYS    := yosys -q

SETUP           := flow/setup.tcl
SYNTH_INPUTS    := $(SETUP) flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/pin_order.cfg flow/rules.tcl \
                   flow/scan_swap.tcl $(BUILD_DIR)/1_synth.v
PDN_INPUTS       = $(SETUP) flow/pdn.tcl $(BUILD_DIR)/2_floorplan.odb
PLACE_INPUTS     = $(SETUP) flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc $(BUILD_DIR)/3_pdn.odb
CLOCK_INPUTS     = $(SETUP) flow/clock.tcl flow/trunk_cells.tcl constraints/func.sdc $(BUILD_DIR)/4_place.odb
GROUTE_INPUTS    = $(SETUP) flow/global_route.tcl constraints/func.sdc $(BUILD_DIR)/5_clock.odb
ROUTE_INPUTS     = $(SETUP) flow/route.tcl flow/trunk_cells.tcl flow/trunk_walls.tcl flow/trunk_stacks.tcl \
                   flow/trunk_stacks_route.tcl constraints/func.sdc $(BUILD_DIR)/6_global_route.odb
ECO_INPUTS       = $(SETUP) flow/eco.tcl flow/clock_trace.tcl flow/trunk_cells.tcl flow/trunk_walls.tcl flow/trunk_stacks.tcl constraints/func.sdc $(BUILD_DIR)/6_route.odb
FINISH_INPUTS    = $(SETUP) flow/finish.tcl constraints/func.sdc $(BUILD_DIR)/6_eco.odb

.PHONY: synth floorplan pdn place clock global-route route eco finish gds ci-flow check-floorplan \
        check-floorplan-bad layout-checks layout-checks-bad clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
clock: $(BUILD_DIR)/5_clock.odb
global-route: $(BUILD_DIR)/6_global_route.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
finish: $(BUILD_DIR)/7_final.odb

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
	$(call stamp,$@,$(CLOCK_INPUTS),$(shell openroad -version) trunk=$(TRUNK_SCHEME))
$(STAMPS)/global_route.sha: $(BUILD_DIR)/5_clock.odb FORCE
	$(call stamp,$@,$(GROUTE_INPUTS),$(shell openroad -version))
$(STAMPS)/route.sha: $(BUILD_DIR)/6_global_route.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(shell openroad -version) trunk=$(TRUNK_SCHEME))
$(STAMPS)/eco.sha: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(if $(ECO_TCL),$(ECO_TCL)),$(shell openroad -version) trunk=$(TRUNK_SCHEME))
$(STAMPS)/finish.sha: $(BUILD_DIR)/6_eco.odb FORCE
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

$(BUILD_DIR)/6_global_route.odb: $(STAMPS)/global_route.sha
	$(OPENROAD) flow/global_route.tcl > $(BUILD_DIR)/logs/6_global_route.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_global_route.log; exit 1; }

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl > $(BUILD_DIR)/logs/6_route.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_route.log; exit 1; }

$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/logs/6_eco.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_eco.log; exit 1; }

$(BUILD_DIR)/7_final.odb: $(STAMPS)/finish.sha
	$(OPENROAD) flow/finish.tcl > $(BUILD_DIR)/logs/7_finish.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/7_finish.log; exit 1; }

include flow/final.mk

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

# Each layout check must fail where it cannot judge: the placed database has no clock tree
# and no routed wires, and the missing file cannot be read. The clock report must also reject
# a clock tree database whose bank 0 macro clock is tapped from the port, on its lead.
layout-checks-bad: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/5_clock.odb
	mkdir -p $(BUILD_DIR)/tests
	if CLOCK_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/tests/clock_report_bad.log 2>&1; then \
	    echo "clock_report passed a database without a clock tree"; exit 1; fi
	CASE_ODB=$(BUILD_DIR)/tests/early_macro_tap.odb $(OPENROAD) tests/cases/early_macro_tap.tcl > $(BUILD_DIR)/tests/early_macro_tap.log 2>&1
	if CLOCK_ODB=$(BUILD_DIR)/tests/early_macro_tap.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/tests/clock_report_tap.log 2>&1; then \
	    echo "clock_report passed a macro clock tapped at the port"; exit 1; fi
	grep "^FAIL clock_report: clk_core lead .* of gen_bank\[0\]\.u_bank\.u_ram\.u_macro/clk, limits 30 to 100$$" $(BUILD_DIR)/tests/clock_report_tap.log
	if RULE_ODB=$(BUILD_DIR)/4_place.odb RULE_SET=$(BUILD_DIR)/rule_set.tcl RULE_REPORT=$(BUILD_DIR)/tests/rule_report_bad.txt \
	    openroad -python -exit scripts/rule_report.py > $(BUILD_DIR)/tests/rule_report_bad.log 2>&1; then \
	    echo "rule_report passed a database without wires"; exit 1; fi
	if CELL_ODB=$(BUILD_DIR)/tests/missing.odb CELL_REPORT=$(BUILD_DIR)/tests/cell_report_bad.txt \
	    openroad -python -exit scripts/cell_report.py > $(BUILD_DIR)/tests/cell_report_bad.log 2>&1; then \
	    echo "cell_report passed a missing database"; exit 1; fi
	grep -h "^FAIL" $(BUILD_DIR)/tests/clock_report_bad.log $(BUILD_DIR)/tests/rule_report_bad.log $(BUILD_DIR)/tests/cell_report_bad.log
	@echo "the layout checks reject bad inputs as expected"

ci-flow: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) check-floorplan-bad
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb

clean-flow:
	rm -rf $(BUILD_DIR)

# Function checks and unit tests
.PHONY: ci ci-function unit
ci: unit xcheck xcheck-bad ci-function bench-depths ci-flow scan-shift scan-shift-bad

unit:
	SEEDS=1 tests/unit/run.sh
	tests/unit/run_core.sh bank build/unit/bank
	tests/unit/run_core.sh smoke build/unit/smoke
	tests/unit/run_core.sh directed build/unit/directed
	tests/unit/run_core.sh directed build/unit/directed2 -GBANK_QUEUE_DEPTH=2

# Bench runs beside the sign-off command's: the directed scheduler tests on a copy of the design
# at BANK_QUEUE_DEPTH 2, and one test over a range of seeds at depth 8
.PHONY: bench-depths bench-seeds
SWEEP_TEST  ?= reset_fab
SWEEP_SEEDS ?= 1 100
bench-depths:
	tb/bench_depths.sh
bench-seeds:
	tb/seed_sweep.sh $(SWEEP_TEST) $(SWEEP_SEEDS)

# Each RTL assertion named here must fire in the testbench on a broken copy of the RTL, and
# none may fire on the intact RTL in the same tests
.PHONY: assertions-bad
CASES_ROOT    ?= .
ASSERTION_DIR ?= build/assertions
assertions-bad:
	$(CASES_ROOT)/tests/unit/run_assertion_case.sh $(CASES_ROOT)/tests/cases/row_flag_clear_on_set.sed row_flag_kept hazard \
	    $(ASSERTION_DIR)/row_flag_clear_on_set
	$(CASES_ROOT)/tests/unit/run_assertion_case.sh $(CASES_ROOT)/tests/cases/pick_without_reservation.sed reservation_never_negative hazard \
	    $(ASSERTION_DIR)/pick_without_reservation
	$(CASES_ROOT)/tests/unit/run_assertion_case.sh $(CASES_ROOT)/tests/cases/pick_to_credit_within_eight.sed pick_to_credit_within_nine workload \
	    $(ASSERTION_DIR)/pick_to_credit_within_eight
	$(CASES_ROOT)/tests/unit/run_assertion_case.sh none none hazard $(ASSERTION_DIR)/intact_hazard
	$(CASES_ROOT)/tests/unit/run_assertion_case.sh none none workload $(ASSERTION_DIR)/intact_workload

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Four-state reset check of the RTL. It reads what the flow left and never rebuilds it, and
# writes only under DFT_DIR.
SCAN_CASES   := $(DFT_DIR)/tests/scan

.PHONY: scan-shift-bad xcheck xcheck-bad

# The shift must reject chain 3 cut open in the middle and chain 3 one flop short
scan-shift-bad:
	rm -rf $(SCAN_CASES) && mkdir -p $(SCAN_CASES)
	cp $(SCAN_ODB) $(SCAN_CASES)/input.odb
	cp $(SCAN_REPORT) $(SCAN_CASES)/scan_chains.txt
	cp $(SCAN_ORDER) $(SCAN_CASES)/scan_order.txt
	for defect in cut skip; do \
	    SCAN_DEFECT=$$defect SCAN_DEFECT_CHAIN=3 SCAN_DEFECT_INPUT=$(SCAN_CASES)/input.odb \
	    SCAN_ORDER=$(SCAN_CASES)/scan_order.txt CASE_ODB=$(SCAN_CASES)/$$defect.odb \
	        $(DFT_OPENROAD) tests/cases/scan_chain_defect.tcl > $(SCAN_CASES)/$$defect.case.log 2>&1 || exit 1; \
	    if scripts/scan_shift.sh $(SCAN_CASES)/$$defect.odb $(SCAN_CASES)/scan_chains.txt $(SCAN_CASES)/$$defect \
	        > $(SCAN_CASES)/$$defect.log 2>&1; then echo "scan shift passed chain 3 with defect $$defect"; exit 1; fi; \
	    test "$$(grep -c '^PASS chain' $(SCAN_CASES)/$$defect.log)" -eq 7 || { cat $(SCAN_CASES)/$$defect.log; exit 1; }; \
	done
	grep "^FAIL chain 3 clk_core pattern lost" $(SCAN_CASES)/cut.log
	grep -E "^FAIL chain 3 clk_core length [0-9]+ at scan_out, report says [0-9]+$$" $(SCAN_CASES)/skip.log
	@echo "scan shift rejects a cut chain and a short chain as expected"

xcheck:
	scripts/xcheck.sh $(DFT_DIR)/xcheck

# Lockstep of the RTL and the netlist of a final database copy under the testbench. Like the
# scan shift it reads what the flow left and never rebuilds it, and writes only under LOCKSTEP_DIR.
LOCKSTEP_DIR ?= build/lockstep

.PHONY: rtl-lockstep rtl-lockstep-bad
rtl-lockstep:
	scripts/rtl_lockstep.sh $(FINAL).odb $(LOCKSTEP_DIR)/rtl_lockstep

# The lockstep must reject a netlist copy whose flow scheduler takes bit 5 of the bitmap row
# inverted, in the workload run
rtl-lockstep-bad:
	mkdir -p $(LOCKSTEP_DIR)/tests
	if LOCKSTEP_RUNS=1 scripts/rtl_lockstep.sh $(FINAL).odb $(LOCKSTEP_DIR)/tests/bitmap_bit tests/cases/lockstep_bitmap_bit.sed \
	    > $(LOCKSTEP_DIR)/tests/bitmap_bit.log 2>&1; then echo "the lockstep passed an inverted bitmap bit"; exit 1; fi
	grep -E "^FAIL run 1 .*: LOCKSTEP FAIL [0-9.]+ (stat_ready|crd_valid|crd_data) rtl=[0-9a-f]+ gates=[0-9a-f]+, " \
	    $(LOCKSTEP_DIR)/tests/bitmap_bit.log
	grep -x "LOCKSTEP FAIL: 1 of 1 runs failed" $(LOCKSTEP_DIR)/tests/bitmap_bit.log
	@echo "the lockstep rejects an inverted bitmap bit as expected"

# The check must reject an RTL copy whose credit FIFO read pointer has no reset
xcheck-bad:
	mkdir -p $(DFT_DIR)/tests
	if scripts/xcheck.sh $(DFT_DIR)/tests/xcheck_lost_reset tests/cases/xcheck_lost_reset.sed \
	    > $(DFT_DIR)/tests/xcheck_lost_reset.log 2>&1; then echo "xcheck passed a pointer without reset"; exit 1; fi
	grep -m 1 "^FAIL .* crd_valid x" $(DFT_DIR)/tests/xcheck_lost_reset.log
	@echo "xcheck rejects a register without reset as expected"

# The whole sign-off: the block from a clean build to GDS, the sign-off command and the
# project's own checks; it runs for hours, outside CI, and each part runs even when one fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which the record check
# then holds every later whole run to. Both sign-off runs take -j $(THREADS), so the command's
# own concurrency is pinned as the flow's thread count is.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(BUILD_DIR)/7_final.gds
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-readback || status=1; \
	$(MAKE) views-readback-bad || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) layout-checks-bad || status=1; \
	$(MAKE) scan-shift SCAN_ODB=$(FINAL).odb || status=1; \
	$(MAKE) rtl-lockstep || status=1; \
	$(MAKE) rtl-lockstep-bad || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) assertions-bad || status=1; \
	exit $$status
