# Release 1.1: the lite reset ECO on the released database; included by the Makefile
#
# The released RTL, benches and scripts stay as they are. The patch in eco/
# goes onto a copy of the sources under build/, and the ECO stage takes the
# changed cones of the patched netlist into release 1.0's routed database.

ECO_PATCH   := eco/lite_reset.patch
ECO_NAME    := $(DESIGN)_eco
ECO_BUILD   := build/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_CONES   := $(ECO_BUILD)/cones/$(DESIGN).cones
ECO_FINAL_DB := $(ECO_BUILD)/final/$(DESIGN).odb
ECO_GDS     := $(ECO_BUILD)/final/$(DESIGN).gds
ECO_CONFIG  := signoff/$(ECO_NAME).toml
ECO_CHECKS  := build/checks/eco

# the modules that the patch changes, and the ports that they drive
ECO_MODULES := u_clocks u_csr
ECO_PORTS   := s_axil_* lite_phase

ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*) $(ECO_PATCH)
ECO_RTL      = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-views eco-ci eco-own-checks eco-own-checks-fail \
        eco-lite-reset-entry eco-lite-reset-entry-fails

# The ECO's own targets are defined only in the release's make, since the
# views and checks run again in a make whose folder is the ECO's.
ifeq ($(BUILD)$(ECO_INNER),build/$(DESIGN))

# patched copy of the sources, whose design file names the copy
eco-sources: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) FORCE
	$(write_stamp)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DESIGN)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) -c 'import json, sys; \
	    d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; \
	    d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[1] + "/design.json.new", "w"), indent=2)' $(ECO_SRC)
	mv $(ECO_SRC)/design.json.new $@

# Synthesis of the patched copy, with the release's script and settings,
# builds its operators as the release's run chose them.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory synth ECO_INNER=1 SYNTH_DIR=$(ECO_SYNTH) SYNTH_NETLIST=$@ SYNTH_RTL="$(ECO_RTL)" \
	    SYNTH_LIKE=$(SYNTH_DIR)/reports/choices.txt

# fan-in cones of the changed modules
$(ECO_BUILD)/cones/inputs.sha256: $(ECO_NETLIST) $(FLOW_LIB) flow/$(DESIGN)/functional_eco_cones.tcl FORCE
	$(write_stamp)

$(ECO_CONES): $(ECO_BUILD)/cones/inputs.sha256
	RESULTS_DIR=$(ECO_BUILD) ECO_NETLIST=$(ECO_NETLIST) ECO_MODULES="$(ECO_MODULES)" ECO_PORTS="$(ECO_PORTS)" \
	    ECO_CONES=$@ $(PNR) flow/$(DESIGN)/functional_eco_cones.tcl > $(ECO_BUILD)/cones/cones.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/cones/cones.log; exit 1; }
	grep '^functional eco:' $(ECO_BUILD)/cones/cones.log

# the ECO stage on the released final database
eco-layout: $(ECO_FINAL_DB)

$(ECO_BUILD)/final/inputs.sha256: $(FINAL_DB) $(ECO_CONES) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl \
        flow/$(DESIGN)/functional_eco.tcl FORCE
	$(write_stamp)

$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha256
	rm -f $(ECO_FINAL_DB) $(ECO_BUILD)/final/$(DESIGN).def
	RESULTS_DIR=$(ECO_BUILD) DESIGN_SDC=$(FLOW_SDC) ECO_START_DB=$(FINAL_DB) ECO_CONES=$(ECO_CONES) \
	    $(PNR) flow/$(DESIGN)/functional_eco.tcl > $(ECO_BUILD)/final/functional_eco.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/final/functional_eco.log; exit 1; }
	test -s $(ECO_FINAL_DB) && test -s $(ECO_BUILD)/final/$(DESIGN).def
	$(IMAGE_ENV) RESULTS_DIR=$(ECO_BUILD) IMAGE_STAGE=final $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	    > $(ECO_BUILD)/final/image.log 2>&1 || { tail -10 $(ECO_BUILD)/final/image.log; exit 1; }
	grep '^functional eco:' $(ECO_BUILD)/final/functional_eco.log | cut -c1-200
	cat $(ECO_BUILD)/final/clocks.rpt $(ECO_BUILD)/final/timing.rpt

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL_DB) flow/gds_merge.py
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) gds

# Views and checks of the ECO reuse the release's targets on the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RELEASE=1.1

eco-views: $(ECO_GDS)
	$(ECO_MAKE) views

ECO_LITE_ENTRY_FILES = $(ECO_RTL) $(ECO_SRC)/tb/lite_reset_entry_tb.sv $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv \
                       $(ECO_SRC)/tb/models/fakeram_256x128.v
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) SYNTH_NETLIST=$(ECO_NETLIST) \
    FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def PLACE_DEF=$(BUILD)/place/$(DESIGN).def \
    SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json LITE_ENTRY_FILES="$(ECO_LITE_ENTRY_FILES)" \
    RESET_X_DESIGN=$(ECO_DESIGN) RESET_X_HARNESS=$(ECO_SRC)/tb/reset_x/reset_x_tb.sv

eco-own-checks: $(ECO_DESIGN)
	$(ECO_MAKE) -k $(ECO_CHECK_SETTINGS) own-checks lef-equal

# the lite reset entry bench of the patched copy, on the patched RTL
eco-lite-reset-entry: $(ECO_DESIGN)
	$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_CHECKS) LITE_ENTRY_FILES="$(ECO_LITE_ENTRY_FILES)"

# The patched bench on the release's RTL with the readies that ignore the
# reset, which L4 fixed: the registers are cleared at an edge where the
# readies are still high.
ECO_LITE_FAULT := $(ECO_CHECKS)/faults/lite_reset_entry

eco-lite-reset-entry-fails: $(ECO_DESIGN)
	@mkdir -p $(ECO_LITE_FAULT)
	sed 's/^  assign port_ready = port_open & lite_rst_n;/  assign port_ready = port_open;/' rtl/wfr_csr.sv > $(ECO_LITE_FAULT)/wfr_csr.sv
	! cmp -s rtl/wfr_csr.sv $(ECO_LITE_FAULT)/wfr_csr.sv
	$(call expect_fail,$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_LITE_FAULT) \
	    LITE_ENTRY_FILES="$(subst rtl/wfr_csr.sv,$(ECO_LITE_FAULT)/wfr_csr.sv,$(LITE_ENTRY_FILES)) \
	    $(ECO_SRC)/tb/lite_reset_entry_tb.sv",$(ECO_LITE_FAULT)/check.log)

ECO_CHECKS_FAIL := scan-shift-sim-fails reset-x-sim-fails clock-report-fails design-figures-fails \
                   lef-views-fails liberty-views-fails sdc-views-fails joined-hold-fails lef-equal-fails

eco-own-checks-fail: $(ECO_DESIGN)
	$(ECO_MAKE) -k $(ECO_CHECK_SETTINGS) $(ECO_CHECKS_FAIL)
	$(MAKE) --no-print-directory eco-lite-reset-entry-fails

endif

# The ECO keeps the release's abstract: same size, pins, layers and obstructions.
LEF_EQUAL = $(PYTHON) scripts/compare_lef.py
.PHONY: lef-equal lef-equal-fails
lef-equal:
	$(LEF_EQUAL) build/$(DESIGN)/handoff/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef

lef-equal-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	$(BREAK_VIEW) --fault lef-pin $(BUILD)/handoff/$(DESIGN).lef $(CHECKS_DIR)/faults/lef_equal_pin.lef
	$(call expect_fail,$(LEF_EQUAL) build/$(DESIGN)/handoff/$(DESIGN).lef $(CHECKS_DIR)/faults/lef_equal_pin.lef,$(CHECKS_DIR)/faults/lef_equal.log)

# CI: the sign-off command's function checks on the patched copy
eco-ci: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO_NAME).ci
