# Huntsman-WFR build

DESIGN := huntsman_wfr

# Speed grade: 1100 lays out release 1.3 in build/huntsman_wfr, 1200 the
# 1,200 MHz grade of release 1.5 in build/huntsman_wfr_1200 (mk/grade.mk).
GRADE  ?= 1100
include mk/grade.mk
BUILD  ?= $(LAYOUT_BUILD)

include tools/tools.mk
include tools/pnr.mk

export FLOW_HOME
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SYNTH_SDC)
FLOW_LIB     := flow/common.tcl flow/huntsman_wfr/setup.tcl $(GRADE_SETTINGS)
FLOW_ENV      = RESULTS_DIR=$(BUILD) DESIGN_NETLIST=$(FLOW_NETLIST) DESIGN_SDC=$(FLOW_SDC) \
                PARASITICS_COMMAND="$(OPENROAD)" TIMING_HOOK=$(PNR_TIMING_HOOK)
IMAGE_ENV     = RESULTS_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen

# The routed stages have their DEF extracted in OpenROAD, as the sign-off
# extracts it, and time it with the router's settings from the hook.
ROUTED_LIB   := flow/$(DESIGN)/parasitics.tcl $(PNR_TIMING_HOOK)

FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF    := $(BUILD)/place/$(DESIGN).def
CTS_DB       := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB     := $(BUILD)/route/$(DESIGN).odb
ECO_DB       := $(BUILD)/eco/$(DESIGN).odb
FINAL_DB     := $(BUILD)/final/$(DESIGN).odb

.PHONY: all floorplan place cts route eco final gds views check-clocks ci ci-flow early check-floorplan check-floorplan-fails model-test signoff picture run-pictures clean FORCE
all: place

# Each stage keeps a stamp with the sums of its inputs, written only when
# they change, so a stage is redone for new content and never for a new date.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage runs the router on its script, then draws the saved DEF.
define run_stage
	rm -f $(BUILD)/$(1)/$(DESIGN).odb $(BUILD)/$(1)/$(DESIGN).def
	$(FLOW_ENV) $(PNR) flow/$(DESIGN)/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -25 $(BUILD)/$(1)/$(1).log; exit 1; }
	test -s $(BUILD)/$(1)/$(DESIGN).odb && test -s $(BUILD)/$(1)/$(DESIGN).def \
	    || { tail -25 $(BUILD)/$(1)/$(1).log; echo "$(1): no database saved" >&2; exit 1; }
	$(IMAGE_ENV) IMAGE_STAGE=$(1) $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	    > $(BUILD)/$(1)/image.log 2>&1 || { tail -10 $(BUILD)/$(1)/image.log; exit 1; }
endef

# The stages run only in the block's own folder. A make of another folder,
# such as a later ECO's, takes its final database as given, so that what
# depends on it is remade when it changes.
ifeq ($(BUILD),$(LAYOUT_BUILD))

# floorplan
floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha256: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl \
        flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/scan.tcl tests/lef/release-1.2.pins FORCE
	$(write_stamp)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan)
	grep -h '^outline\|^macro row\|^scan:\|^taps:\|^power grid\|utilization' $(BUILD)/floorplan/floorplan.log

# placement
place: $(PLACE_DB)

$(BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl \
        flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl FORCE
	$(write_stamp)

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call run_stage,place)
	cat $(BUILD)/place/timing.rpt

$(PLACE_DEF) $(PLACED_NETLIST): $(PLACE_DB)

# clock tree, routing, ECO and the final database

cts: $(CTS_DB)

$(BUILD)/cts/inputs.sha256: $(PLACE_DB) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl flow/$(DESIGN)/cts.tcl flow/$(DESIGN)/scan.tcl FORCE
	$(write_stamp)

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts)
	cat $(BUILD)/cts/clocks.rpt $(BUILD)/cts/timing.rpt

route: $(ROUTE_DB)

$(BUILD)/route/inputs.sha256: $(CTS_DB) $(FLOW_SDC) $(FLOW_LIB) $(ROUTED_LIB) flow/image.tcl flow/$(DESIGN)/route.tcl FORCE
	$(write_stamp)

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call run_stage,route)
	cat $(BUILD)/route/clocks.rpt $(BUILD)/route/timing.rpt

eco: $(ECO_DB)

$(BUILD)/eco/inputs.sha256: $(ROUTE_DB) $(FLOW_SDC) $(FLOW_LIB) $(ROUTED_LIB) flow/image.tcl flow/$(DESIGN)/eco.tcl FORCE
	$(write_stamp)

$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(call run_stage,eco)
	cat $(BUILD)/eco/clocks.rpt $(BUILD)/eco/timing.rpt

final: $(FINAL_DB)

$(BUILD)/final/inputs.sha256: $(ECO_DB) $(FLOW_SDC) $(FLOW_LIB) $(ROUTED_LIB) flow/image.tcl flow/$(DESIGN)/final.tcl FORCE
	$(write_stamp)

$(FINAL_DB): $(BUILD)/final/inputs.sha256
	$(call run_stage,final)
	cat $(BUILD)/final/clocks.rpt $(BUILD)/final/timing.rpt

endif

# The clock-tree figures of a stage against the specification's limits
CLOCK_STAGE ?= final
check-clocks:
	test -s $(BUILD)/$(CLOCK_STAGE)/clocks.rpt
	cat $(BUILD)/$(CLOCK_STAGE)/clocks.rpt
	! grep -q 'FAIL$$' $(BUILD)/$(CLOCK_STAGE)/clocks.rpt

# stream-out
KLAYOUT   ?= klayout
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
GDS_LEFS   = $(realpath $(SYNTH_LEFS))
GDS_CELLS  = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) flow/gds_merge.py
	rm -f $@
	$(KLAYOUT) -zz -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/final/$(DESIGN).def \
	    -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd top=$(DESIGN) -rd empty='fakeram_.*' \
	    -rd out=$@ -r flow/gds_merge.py > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	test -s $@
	grep '^gds merge' $(BUILD)/final/gds.log

# hand-off views
RELEASE ?= 1.3
include mk/views.mk

# checks of the placed design
EARLY_OUT := build/signoff/$(DESIGN).early

early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(EARLY_OUT)

check-floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def \
	    --placed $(PLACE_DEF) --settings flow/$(DESIGN)/setup.tcl

ci-flow: place early check-floorplan

# the floorplan check on copies broken in memory, each of which must fail
PERTURBATIONS := orientation pin-side strap utilization keep-out chain layer outline missing-strap
check-floorplan-fails: $(PLACE_DEF)
	for fault in $(PERTURBATIONS); do \
	    if $(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def \
	        --placed $(PLACE_DEF) --settings flow/$(DESIGN)/setup.tcl --perturb $$fault > /dev/null; then \
	        echo "check_floorplan: a copy with a broken $$fault passed" >&2; exit 1; \
	    fi; \
	    echo "check_floorplan: broken $$fault fails as it should"; \
	done

# the model, its tests and the committed cases
model-test:
	$(PYTHON) tests/model/test_model.py

# The sign-off command's function checks on the patched copy, then the
# 1,100 MHz grade's flow through placement, its checks and the equivalence of
# the placed netlist with the patched RTL, and the 1,200 MHz grade's
# placement with its early checks.
ci: model-test
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).ci
	$(MAKE) eco-lite-reset-entry eco-lite-reset-entry-fails
	$(MAKE) gate-reset-proof gate-reset-proof-fails
	$(MAKE) reset-x-sim-rtl reset-x-sim-fails
	$(MAKE) ci-flow
	$(MAKE) placed-equivalence
	$(MAKE) grade-ci

# The placed netlist against the patched RTL, with the patched copy's
# synthesis as the reference's guide. The copy's file list is read when
# this runs, after make eco-sources has written it.
.PHONY: placed-equivalence
placed-equivalence: $(PLACED_NETLIST)
	$(MAKE) ECO_INNER=1 SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)" $(PLACED_EQUIVALENCE)

# the project's own checks
include mk/checks.mk
include mk/spares.mk
include mk/paths.mk
include mk/eco.mk
include mk/synth_units.mk
include mk/latency.mk

# The whole sign-off from a clean checkout: the layout of each grade to GDS
# and the views, the sign-off command, then the project's own checks. Every
# part runs, and the target fails if any failed. Each level takes its own
# arguments, since a release run can't follow a recording run of the same
# make.
signoff: final gds views grade-views
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) --no-print-directory eco-lite-reset-entry-netlist ECO_CHECKS=$(CHECKS_DIR) \
	    ECO_ENTRY_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(GRADE_SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k grade-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# The README's picture, the final placement by unit. Highlight groups need
# the GUI, which runs offscreen.
picture: $(FINAL_DB)
	$(IMAGE_ENV) IMAGE_STAGE=final IMAGE_PLACEMENT=1 IMAGE_FILE=doc/placement.png IMAGE_WIDTH=640 \
	    $(OPENROAD) -gui -no_init -no_splash flow/image.tcl > $(BUILD)/final/placement.log 2>&1 \
	    || { tail -10 $(BUILD)/final/placement.log; exit 1; }
	grep '^picture:' $(BUILD)/final/placement.log

# The routed picture and the congestion map of the final database for a run
# record: make run-pictures RECORD=runs/release-1.0-
run-pictures: $(FINAL_DB)
	test -n "$(RECORD)"
	$(IMAGE_ENV) IMAGE_STAGE=final IMAGE_PREFIX=$(RECORD) IMAGE_WIDTH=800 \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/final/run_pictures.log 2>&1 \
	    || { tail -10 $(BUILD)/final/run_pictures.log; exit 1; }
