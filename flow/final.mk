# Targets on a final database: GDS, hand-off views, the layout checks and the scan shift.
# The Makefile includes this file for release 1.1's level, and the ECO levels run it as
# make -f flow/common.mk -f flow/final.mk with their own BUILD_DIR.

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

include flow/views.mk

# Targets that sign-off does not measure, on the final database; each check runs even when
# an earlier one fails, and the target fails if any did
FINAL := $(BUILD_DIR)/7_final
layout-checks: $(FINAL).odb
	status=0; \
	CLOCK_ODB=$(FINAL).odb CLOCK_SPEF=$(FINAL).spef CLOCK_REPORT=$(BUILD_DIR)/reports/clock_report.txt \
	    $(OPENROAD) scripts/clock_report.tcl || status=1; \
	RULE_ODB=$(FINAL).odb RULE_SET=$(BUILD_DIR)/rule_set.tcl RULE_REPORT=$(BUILD_DIR)/reports/rule_report.txt \
	    openroad -python -exit scripts/rule_report.py || status=1; \
	CELL_ODB=$(FINAL).odb CELL_REPORT=$(BUILD_DIR)/reports/cell_report.txt \
	    openroad -python -exit scripts/cell_report.py || status=1; \
	exit $$status

# Scan shift through the netlist of a database copy. It reads what the flow left and never
# rebuilds it, and writes only under DFT_DIR.
DFT_DIR      ?= build/dft
DFT_OPENROAD := openroad -no_init -threads 2 -exit
SCAN_ODB     ?= $(BUILD_DIR)/4_place.odb
SCAN_REPORT  ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_ORDER   ?= $(BUILD_DIR)/reports/scan_order.txt

.PHONY: gds layout-checks scan-shift
scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(SCAN_REPORT) $(DFT_DIR)/scan_shift
