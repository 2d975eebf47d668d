# The patched copy of the sources and its synthesis, which both grades lay
# out, and release 1.4's metal-only ECO; included by the Makefile
#
# Release 1.3's RTL and benches stay as they are. The patches in eco/ go
# onto a copy of the sources under build/: release 1.4's fix of the lite
# clock's spacing, release 1.6's mend of the slope port and of the exponent
# rule, release 1.7's floors under the exponents, which replace release
# 1.6's widening, and release 1.8's bounds under the floors of F0.r and F2.r.
# Release 1.4's metal-only ECO stage on release 1.3's routed database
# (eco-layout, eco-views, eco-own-checks, eco-ci) no longer fits the patched
# function and is out of the build; commit 84c71dd runs it.

ECO_PATCHES := eco/lite_edge_spacing.patch eco/lite_edge_spacing_bench.patch \
               eco/slope_reset_step_recovery.patch eco/slope_reset_step_recovery_bench.patch \
               eco/exponent_floors.patch eco/exponent_floors_bench.patch \
               eco/residual_floors.patch eco/residual_floors_bench.patch

# Release 1.6's function, rebuilt as release 1.6 synthesized it, whose
# operator choices the current copy is synthesized with
PREVIOUS_PATCHES := eco/lite_edge_spacing.patch eco/slope_reset_step_recovery.patch
PREVIOUS_SRC     := build/$(DESIGN)_previous/src
PREVIOUS_SYNTH   := build/$(DESIGN)_previous/synth
PREVIOUS_NETLIST := $(PREVIOUS_SYNTH)/$(DESIGN).v
PREVIOUS_RTL      = $(addprefix $(PREVIOUS_SRC)/,$(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
ECO_NAME    := $(DESIGN)_eco
ECO_BUILD   := build/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_FINAL_DB := $(ECO_BUILD)/final/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(DESIGN).def
ECO_GDS     := $(ECO_BUILD)/final/$(DESIGN).gds
ECO_CONFIG  := signoff/$(ECO_NAME).toml
ECO_CHECKS  := build/checks/eco
ECO_RELEASE := 1.4

ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*.sv) $(wildcard tb/models/*) $(ECO_PATCHES)
ECO_RTL      = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-views eco-ci eco-own-checks eco-own-checks-fail \
        eco-changes-fails lef-equal lef-equal-fails

# The ECO's own targets are defined only in the release's make, since the
# views and checks run again in a make whose folder is the ECO's.
ifeq ($(BUILD)$(ECO_INNER),build/$(DESIGN))

# patched copy of the sources, whose design file names the copy
eco-sources: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) FORCE
	$(write_stamp)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DESIGN) $(ECO_SRC)/design.json.base
	cp -r rtl tb $(ECO_SRC)/
	cp design.json $(ECO_SRC)/design.json.base
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
	    d = json.load(open(sys.argv[1] + "/design.json.base")); p = sys.argv[1] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; \
	    d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[1] + "/design.json.new", "w"), indent=2)' $(ECO_SRC)
	mv $(ECO_SRC)/design.json.new $@

# Synthesis of the patched copy, with the release's script and its operator
# choices, is the netlist that the ECO's layout is proved against.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(PREVIOUS_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory synth ECO_INNER=1 SYNTH_DIR=$(ECO_SYNTH) SYNTH_NETLIST=$@ SYNTH_RTL="$(ECO_RTL)" \
	    SYNTH_LIKE=$(PREVIOUS_SYNTH)/reports/choices.txt

# Release 1.6 synthesized its copy with the choices of release 1.3's netlist.
# Its own choices keep the operators that release 1.7 leaves alone as both
# grades of release 1.6 had them: at 833 ps, release 1.3's choices left the
# placed 1,200 MHz layout at -53.1 ps and these at +12.2 ps.
$(PREVIOUS_SRC)/inputs.sha256: $(wildcard rtl/*.sv) $(PREVIOUS_PATCHES) FORCE
	$(write_stamp)

$(PREVIOUS_SRC)/patched: $(PREVIOUS_SRC)/inputs.sha256
	rm -rf $(PREVIOUS_SRC)/rtl
	cp -r rtl $(PREVIOUS_SRC)/
	for patch in $(PREVIOUS_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(PREVIOUS_SRC) < $$patch || exit 1; \
	done
	touch $@

$(PREVIOUS_NETLIST): $(PREVIOUS_SRC)/patched $(SYNTH_SCRIPT) $(SYNTH_SDC) $(SYNTH_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory synth ECO_INNER=1 SYNTH_DIR=$(PREVIOUS_SYNTH) SYNTH_NETLIST=$@ \
	    SYNTH_RTL="$(PREVIOUS_RTL)" SYNTH_LIKE=$(SYNTH_DIR)/reports/choices.txt

# the metal-only stage on release 1.3's final database
eco-layout: $(ECO_FINAL_DB)

$(ECO_BUILD)/final/inputs.sha256: $(FINAL_DB) $(FLOW_SDC) $(FLOW_LIB) $(ROUTED_LIB) flow/image.tcl \
        flow/$(DESIGN)/metal_eco.tcl flow/$(DESIGN)/metal_eco_route.tcl flow/$(DESIGN)/metal_eco_final.tcl \
        scripts/splice_def_nets.py FORCE
	$(write_stamp)

ECO_STAGE_ENV = RESULTS_DIR=$(ECO_BUILD) DESIGN_SDC=$(FLOW_SDC) ECO_START_DB=$(FINAL_DB) \
    PARASITICS_COMMAND="$(OPENROAD)" TIMING_HOOK=$(PNR_TIMING_HOOK)

$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha256
	rm -rf $(ECO_BUILD)/final/work
	rm -f $(ECO_FINAL_DB) $(ECO_FINAL_DEF)
	mkdir -p $(ECO_BUILD)/final/work
	$(ECO_STAGE_ENV) $(PNR) flow/$(DESIGN)/metal_eco.tcl > $(ECO_BUILD)/final/metal_eco.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/final/metal_eco.log; exit 1; }
	$(ECO_STAGE_ENV) $(PNR) flow/$(DESIGN)/metal_eco_route.tcl > $(ECO_BUILD)/final/metal_eco_route.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/final/metal_eco_route.log; exit 1; }
	$(PYTHON) scripts/splice_def_nets.py --nets $(ECO_BUILD)/final/work/touched_nets.txt \
	    --base $(ECO_BUILD)/final/work/edited.def --routed $(ECO_BUILD)/final/work/routed.def \
	    --out $(ECO_BUILD)/final/work/spliced.def
	$(ECO_STAGE_ENV) $(PNR) flow/$(DESIGN)/metal_eco_final.tcl > $(ECO_BUILD)/final/metal_eco_final.log 2>&1 \
	    || { tail -25 $(ECO_BUILD)/final/metal_eco_final.log; exit 1; }
	test -s $(ECO_FINAL_DB) && test -s $(ECO_FINAL_DEF)
	$(IMAGE_ENV) RESULTS_DIR=$(ECO_BUILD) IMAGE_STAGE=final $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	    > $(ECO_BUILD)/final/image.log 2>&1 || { tail -10 $(ECO_BUILD)/final/image.log; exit 1; }
	$(PYTHON) scripts/eco_changes.py --before $(FINAL_DEF) --after $(ECO_FINAL_DEF) \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO_BUILD)/final/eco_changes.rpt > /dev/null
	grep -h '^metal eco:' $(ECO_BUILD)/final/metal_eco*.log | cut -c1-240
	cat $(ECO_BUILD)/final/eco_changes.rpt $(ECO_BUILD)/final/clocks.rpt $(ECO_BUILD)/final/timing.rpt

$(ECO_FINAL_DEF) $(ECO_BUILD)/final/$(DESIGN).v: $(ECO_FINAL_DB)

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL_DB) flow/gds_merge.py
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) gds

# Views and checks of the ECO reuse the release's targets on the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RELEASE=$(ECO_RELEASE)

eco-views: $(ECO_GDS)
	$(ECO_MAKE) views

# The change report on a DEF cut short, which it must refuse.
ECO_CHANGES_FAULT := $(ECO_CHECKS)/faults/eco_changes

eco-changes-fails: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_CHANGES_FAULT)
	grep -v '^END NETS' $(ECO_FINAL_DEF) > $(ECO_CHANGES_FAULT)/cut.def
	@if $(PYTHON) scripts/eco_changes.py --before $(FINAL_DEF) --after $(ECO_CHANGES_FAULT)/cut.def \
	    --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --out $(ECO_CHANGES_FAULT)/changes.rpt \
	    > $(ECO_CHANGES_FAULT)/check.log 2>&1; then \
	    echo "eco_changes: a DEF cut short gave a report, see $(ECO_CHANGES_FAULT)/check.log" >&2; exit 1; fi
	cat $(ECO_CHANGES_FAULT)/check.log

# the lite reset entry bench, on the patched RTL and the ECO's netlist
include mk/eco_bench.mk

# The release's own checks on the ECO's folder, with the patched copy's
# sources and synthesis, and the floorplan and placement of release 1.3.
ECO_LITE_ENTRY_FILES = $(ECO_RTL) $(ECO_SRC)/tb/lite_reset_entry_tb.sv $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv \
                       $(ECO_SRC)/tb/models/fakeram_256x128.v
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) SYNTH_NETLIST=$(ECO_NETLIST) \
    FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def PLACE_DEF=$(BUILD)/place/$(DESIGN).def \
    SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json LITE_ENTRY_FILES="$(ECO_LITE_ENTRY_FILES)" \
    RESET_X_DESIGN=$(ECO_DESIGN) RESET_X_HARNESS=$(ECO_SRC)/tb/reset_x/reset_x_tb.sv \
    FAULT_RTL=$(ECO_SRC)/rtl \
    GATE_RESET_PROOF="$(PYTHON) scripts/gate_reset_proof.py --design $(ECO_DESIGN)" \
    SPARE_IN_USE="$$(cat $(ECO_BUILD)/final/spares_in_use.txt)"

eco-own-checks: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_GDS)
	status=0; \
	$(ECO_MAKE) -k $(ECO_CHECK_SETTINGS) own-checks lef-equal || status=1; \
	$(MAKE) --no-print-directory eco-lite-reset-entry-netlist || status=1; \
	exit $$status

eco-own-checks-fail: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_GDS)
	status=0; \
	$(ECO_MAKE) -k $(ECO_CHECK_SETTINGS) own-checks-fail lef-equal-fails || status=1; \
	$(MAKE) --no-print-directory -k eco-lite-reset-entry-fails eco-lite-reset-entry-netlist-fails eco-changes-fails || status=1; \
	exit $$status

# CI: the sign-off command's function checks on the patched copy, its early
# checks on the patched copy's synthesis, and the lite reset entry bench on
# the patched RTL and on release 1.3's
eco-ci: $(ECO_DESIGN) $(ECO_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO_NAME).ci
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_NETLIST) --out build/signoff/$(ECO_NAME).early
	$(MAKE) --no-print-directory eco-lite-reset-entry eco-lite-reset-entry-fails

endif

# The ECO keeps the release's abstract: same size, pins, layers and obstructions.
LEF_EQUAL = $(PYTHON) scripts/compare_lef.py

LEF_REFERENCE ?= build/$(DESIGN)/handoff/$(DESIGN).lef

lef-equal:
	$(LEF_EQUAL) $(LEF_REFERENCE) $(BUILD)/handoff/$(DESIGN).lef

lef-equal-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	$(BREAK_VIEW) --fault lef-pin $(BUILD)/handoff/$(DESIGN).lef $(CHECKS_DIR)/faults/lef_equal_pin.lef
	$(call expect_fail,$(LEF_EQUAL) $(LEF_REFERENCE) $(CHECKS_DIR)/faults/lef_equal_pin.lef,$(CHECKS_DIR)/faults/lef_equal.log)

# The ECO's cells and nets marked on its routed layout, for the run record:
# make eco-picture RECORD=runs/release-1.4-
ECO_PICTURE_CELLS = $$(cat $(ECO_BUILD)/final/spares_in_use.txt) u_clocks.lite_gate_hold?_DFF* \
    u_clocks.lite_hold?_DFF* u_clocks.lite_toggle?_DFF*

eco-picture: $(ECO_FINAL_DB)
	test -n "$(RECORD)"
	$(IMAGE_ENV) RESULTS_DIR=$(ECO_BUILD) IMAGE_STAGE=final IMAGE_WIDTH=800 IMAGE_FILE=$(RECORD)eco.png \
	    IMAGE_ECO_CELLS="$(ECO_PICTURE_CELLS)" IMAGE_ECO_NETS="$$(cat $(ECO_BUILD)/final/work/touched_nets.txt)" \
	    $(OPENROAD) -gui -no_init -no_splash flow/eco_image.tcl > $(ECO_BUILD)/final/eco_picture.log 2>&1 \
	    || { tail -10 $(ECO_BUILD)/final/eco_picture.log; exit 1; }
	grep '^picture:' $(ECO_BUILD)/final/eco_picture.log
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) run-pictures RECORD=$(RECORD)
