# Huntsman-WFR build

DESIGN := huntsman_wfr
BUILD  ?= build/$(DESIGN)

include tools/tools.mk
include tools/pnr.mk

export FLOW_HOME
OPENROAD ?= openroad
SIGNOFF  ?= signoff
PYTHON   ?= python3

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= $(SYNTH_SDC)
FLOW_LIB     := flow/common.tcl flow/huntsman_wfr/setup.tcl
FLOW_ENV      = RESULTS_DIR=$(BUILD) DESIGN_NETLIST=$(FLOW_NETLIST) DESIGN_SDC=$(FLOW_SDC)
IMAGE_ENV     = RESULTS_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen

FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PLACE_DB     := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF    := $(BUILD)/place/$(DESIGN).def

.PHONY: all floorplan place cts route final ci ci-flow early check-floorplan signoff clean FORCE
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

# floorplan
floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha256: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl \
        flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/scan.tcl FORCE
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

# clock tree, routing and the final database
CTS_DB   := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN).odb

cts: $(CTS_DB)

$(BUILD)/cts/inputs.sha256: $(PLACE_DB) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl flow/$(DESIGN)/cts.tcl FORCE
	$(write_stamp)

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts)

route: $(ROUTE_DB)

$(BUILD)/route/inputs.sha256: $(CTS_DB) $(FLOW_SDC) $(FLOW_LIB) flow/image.tcl flow/$(DESIGN)/route.tcl FORCE
	$(write_stamp)

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call run_stage,route)

final: $(ROUTE_DB)
	@echo "final: the GDS merge and hand-off views are not implemented yet" >&2
	@exit 1

# checks of the placed design
early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def \
	    --placed $(PLACE_DEF) --settings flow/$(DESIGN)/setup.tcl

ci-flow: place early check-floorplan

ci: ci-flow $(PLACED_EQUIVALENCE)
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench

signoff: final
	$(SIGNOFF) run signoff/$(DESIGN).toml

clean:
	rm -rf $(BUILD)
