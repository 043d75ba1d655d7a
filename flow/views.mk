# Hand-off views of fosston_vcs, included by the Makefile after its stage rules

VIEWS_DIR        := $(BUILD_DIR)/views
VIEWS_ODB        := $(BUILD_DIR)/7_final.odb
VIEWS_CORNERS    := ss tt ff
VIEWS_LIB_CORNERS := ss ff
VIEWS_MODES      := func shift

# Pinned, so that a view does not follow the machine's thread setting
VIEWS_THREADS    := 4
VIEWS_OPENROAD    = THREADS=$(VIEWS_THREADS) $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(OPENROAD))

# Extraction needs a routed database. The estimate only serves a placed stand-in during
# development and never gives a hand-off view.
VIEW_PARASITICS  ?= extract
export VIEW_PARASITICS

VIEWS_COMMON     := flow/setup.tcl flow/views.tcl
VIEWS_LEF        := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_NETLIST    := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_PINS       := $(VIEWS_DIR)/$(DESIGN)_pins.rst
VIEWS_SPEFS      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_LIBS       := $(foreach corner,$(VIEWS_LIB_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS       := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views views-lef views-netlist views-pins views-spef views-liberty views-sdc \
        $(foreach corner,$(VIEWS_CORNERS),views-spef-$(corner)) \
        $(foreach corner,$(VIEWS_LIB_CORNERS),views-liberty-$(corner)) \
        $(foreach mode,$(VIEWS_MODES),views-sdc-$(mode)) views-readback views-readback-bad

views: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS)
views-lef: $(VIEWS_LEF)
views-netlist: $(VIEWS_NETLIST)
views-pins: $(VIEWS_PINS)
views-spef: $(VIEWS_SPEFS)
views-liberty: $(VIEWS_LIBS)
views-sdc: $(VIEWS_SDCS)
$(foreach corner,$(VIEWS_CORNERS),$(eval views-spef-$(corner): $(VIEWS_DIR)/$(DESIGN)_$(corner).spef))
$(foreach corner,$(VIEWS_LIB_CORNERS),$(eval views-liberty-$(corner): $(VIEWS_DIR)/$(DESIGN)_$(corner).lib))
$(foreach mode,$(VIEWS_MODES),$(eval views-sdc-$(mode): $(VIEWS_DIR)/$(DESIGN)_$(mode).sdc))

# Stamps over each view's scripts, inputs and settings
$(STAMPS)/views_lef.sha: $(VIEWS_ODB) FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_lef.tcl $(VIEWS_ODB),$(shell openroad -version))
$(STAMPS)/views_netlist.sha: $(VIEWS_ODB) FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_netlist.tcl $(VIEWS_ODB),$(shell openroad -version))
$(STAMPS)/views_pins.sha: $(VIEWS_ODB) FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_pins.tcl $(VIEWS_ODB),$(shell openroad -version))
$(STAMPS)/views_spef_%.sha: $(VIEWS_ODB) FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_spef.tcl $(VIEWS_ODB),$* $(VIEW_PARASITICS) $(VIEWS_THREADS) $(shell openroad -version))
$(STAMPS)/views_liberty_%.sha: $(VIEWS_DIR)/$(DESIGN)_%.spef FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_input_slews.tcl flow/views_liberty.tcl constraints/integration_func.sdc \
	    $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_$*.spef,$* $(VIEWS_THREADS) $(shell openroad -version))
$(STAMPS)/views_sdc_%.sha: $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef FORCE
	$(call stamp,$@,$(VIEWS_COMMON) flow/views_sdc.tcl constraints/integration_$*.sdc /opt/signoff/sdc.tcl \
	    $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef,$* $(VIEWS_THREADS) $(shell openroad -version))

# Views
$(VIEWS_LEF): $(STAMPS)/views_lef.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) flow/views_lef.tcl > $(VIEWS_DIR)/logs/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }

$(VIEWS_NETLIST): $(STAMPS)/views_netlist.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) flow/views_netlist.tcl > $(VIEWS_DIR)/logs/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/netlist.log; exit 1; }

$(VIEWS_PINS): $(STAMPS)/views_pins.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) flow/views_pins.tcl > $(VIEWS_DIR)/logs/pins.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/pins.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAMPS)/views_spef_%.sha
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* $(VIEWS_OPENROAD) flow/views_spef.tcl > $(VIEWS_DIR)/logs/spef_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/spef_$*.log; exit 1; }

# Two sessions: the drivers' edges at the pins first, then the model without the drivers
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views_liberty_%.sha
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* $(VIEWS_OPENROAD) flow/views_input_slews.tcl > $(VIEWS_DIR)/logs/input_slews_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/input_slews_$*.log; exit 1; }
	VIEW_CORNER=$* $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_DIR)/logs/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/liberty_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc_%.sha
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

# Stamps are intermediate to make; keep them, or every run would find them new
.SECONDARY: $(STAMPS)/views_lef.sha $(STAMPS)/views_netlist.sha $(STAMPS)/views_pins.sha \
    $(foreach corner,$(VIEWS_CORNERS),$(STAMPS)/views_spef_$(corner).sha) \
    $(foreach corner,$(VIEWS_LIB_CORNERS),$(STAMPS)/views_liberty_$(corner).sha) \
    $(foreach mode,$(VIEWS_MODES),$(STAMPS)/views_sdc_$(mode).sha) $(STAMPS)/views_readback_database.sha

# Readback as the chip reads the views: the LEF in OpenROAD, the SS model in OpenSTA against
# the database's own port timing under the same SDC. Each check runs even when the other fails.
VIEWS_READBACK := $(VIEWS_DIR)/readback
VIEWS_REFERENCE := $(VIEWS_READBACK)/database_ss.txt

$(STAMPS)/views_readback_database.sha: $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_func.sdc FORCE
	$(call stamp,$@,$(VIEWS_COMMON) scripts/readback_database.tcl scripts/readback_port_timing.tcl $(VIEWS_ODB) \
	    $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_func.sdc,$(VIEWS_THREADS) $(shell openroad -version))
$(VIEWS_REFERENCE): $(STAMPS)/views_readback_database.sha
	@mkdir -p $(VIEWS_READBACK)
	$(VIEWS_OPENROAD) scripts/readback_database.tcl > $(VIEWS_READBACK)/database.log 2>&1 || { tail -20 $(VIEWS_READBACK)/database.log; exit 1; }

views-readback: $(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_REFERENCE)
	status=0; \
	$(VIEWS_OPENROAD) scripts/readback_lef.tcl > $(VIEWS_READBACK)/lef.log 2>&1 || status=1; \
	grep -E "^(DIFF|PASS|FAIL|readback_lef)" $(VIEWS_READBACK)/lef.log; \
	sta -no_init -exit scripts/readback_liberty.tcl > $(VIEWS_READBACK)/liberty.log 2>&1 || status=1; \
	grep -E "^(DIFF|PASS|FAIL|readback_liberty)" $(VIEWS_READBACK)/liberty.log; \
	exit $$status

# Each readback must reject a bad view: the LEF with stat_valid moved to M5, the model with the
# setup arcs of stat_valid 25 ps short (as a driver on the clock pin makes them), and views
# that are not there
VIEWS_CASES := $(BUILD_DIR)/tests/views
views-readback-bad: $(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_REFERENCE)
	rm -rf $(VIEWS_CASES) && mkdir -p $(VIEWS_CASES)
	CASE_LEF_INPUT=$(VIEWS_LEF) CASE_LEF=$(VIEWS_CASES)/pin_layer.lef tclsh tests/cases/lef_pin_layer.tcl
	if READBACK_LEF=$(VIEWS_CASES)/pin_layer.lef $(VIEWS_OPENROAD) scripts/readback_lef.tcl > $(VIEWS_CASES)/pin_layer.log 2>&1; then \
	    echo "readback_lef passed a LEF with stat_valid on M5"; exit 1; fi
	grep "^DIFF pin stat_valid: LEF INPUT SIGNAL M5 notch_west" $(VIEWS_CASES)/pin_layer.log
	if READBACK_LEF=$(VIEWS_CASES)/missing.lef $(VIEWS_OPENROAD) scripts/readback_lef.tcl > $(VIEWS_CASES)/missing_lef.log 2>&1; then \
	    echo "readback_lef passed a missing LEF"; exit 1; fi
	grep "^FAIL readback_lef: cannot read" $(VIEWS_CASES)/missing_lef.log
	CASE_LIB_INPUT=$(VIEWS_DIR)/$(DESIGN)_ss.lib CASE_LIB=$(VIEWS_CASES)/short_setup.lib tclsh tests/cases/liberty_short_setup.tcl
	if READBACK_LIB=$(VIEWS_CASES)/short_setup.lib READBACK_REPORT=$(VIEWS_CASES)/short_setup.txt \
	    sta -no_init -exit scripts/readback_liberty.tcl > $(VIEWS_CASES)/short_setup.log 2>&1; then \
	    echo "readback_liberty passed a model with short setup arcs"; exit 1; fi
	grep -E "^DIFF stat_valid setup (rise|fall): .*\(\+2[45]\.[0-9]+ ps" $(VIEWS_CASES)/short_setup.log
	if READBACK_LIB=$(VIEWS_CASES)/missing.lib READBACK_REPORT=$(VIEWS_CASES)/missing.txt \
	    sta -no_init -exit scripts/readback_liberty.tcl > $(VIEWS_CASES)/missing_lib.log 2>&1; then \
	    echo "readback_liberty passed a missing model"; exit 1; fi
	grep "^FAIL readback_liberty: cannot read" $(VIEWS_CASES)/missing_lib.log
	@echo "the readbacks reject bad views as expected"

# The abstract and the timing models are committed under views/. This target copies the
# rebuilt ones there, and each whole sign-off run holds the committed files equal to a rebuild.
.PHONY: views-commit
views-commit: $(VIEWS_LEF) $(VIEWS_LIBS)
	mkdir -p views
	cp $(VIEWS_LEF) $(VIEWS_LIBS) views/
