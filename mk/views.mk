# Hand-off views of the final layout, collected with a manifest; included by the Makefile

HANDOFF      := $(BUILD)/handoff
VIEWS        := $(BUILD)/final/views
CORNERS      := ss ff
MODES        := func shift
VIEW_ENV      = RESULTS_DIR=$(BUILD) DESIGN_NETLIST=$(FLOW_NETLIST) VIEW_HOOK=$(PNR_VIEW_HOOK) VIEW_SPEF_DIR=$(VIEWS)
VIEW_SCRIPT  := flow/$(DESIGN)/views.tcl

VIEW_LEF      := $(VIEWS)/$(DESIGN).lef
VIEW_NETLIST  := $(VIEWS)/$(DESIGN).v
VIEW_PHYSICAL := $(VIEWS)/$(DESIGN)_physical.v
VIEW_LIBERTY  := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SDC      := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SPEF     := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN).$(corner).spef)
MODEL_SDC     := $(VIEWS)/model_func.sdc
PARASITICS_SCRIPT := flow/$(DESIGN)/parasitics.tcl

# Hand-off parasitics: the final DEF extracted by OpenROAD, as the sign-off
# extracts it and as the routed stages read it. The DEF is written with the
# final database.
$(VIEW_SPEF) &: $(FINAL_DB) $(PARASITICS_SCRIPT) $(FLOW_LIB)
	@mkdir -p $(VIEWS)
	RESULTS_DIR=$(BUILD) PARASITICS_DEF=$(BUILD)/final/$(DESIGN).def \
	    PARASITICS_SPEF="$(foreach corner,$(CORNERS),$(corner)=$(VIEWS)/$(DESIGN).$(corner).spef)" \
	    $(OPENROAD) -threads 4 -no_init -no_splash -exit $(PARASITICS_SCRIPT) > $(VIEWS)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEWS)/parasitics.log; exit 1; }
	for spef in $(VIEW_SPEF); do test -s $$spef || exit 1; done
	grep '^parasitics:' $(VIEWS)/parasitics.log

# Runs one session of the views script: $(call view_session,LOG,SETTINGS)
define view_session
	@mkdir -p $(VIEWS)
	$(VIEW_ENV) $(2) $(PNR) $(VIEW_SCRIPT) > $(VIEWS)/$(1).log 2>&1 \
	    || { tail -20 $(VIEWS)/$(1).log; exit 1; }
endef

# abstract and netlists
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) &: $(FINAL_DB) $(FLOW_LIB) $(VIEW_SCRIPT)
	$(call view_session,layout,VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PHYSICAL_NETLIST=$(VIEW_PHYSICAL))
	test -s $(VIEW_LEF) && test -s $(VIEW_NETLIST) && test -s $(VIEW_PHYSICAL)
	grep '^views:' $(VIEWS)/layout.log

# Timing models come from constraints without the port drivers, which the
# model would otherwise count into every arc from the clock port.
$(MODEL_SDC): $(SDC_DIR)/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEW_SPEF) $(MODEL_SDC) $(FLOW_LIB) $(VIEW_SCRIPT)
	$(call view_session,liberty_$*,VIEW_CORNERS=$* VIEW_SDC=$(MODEL_SDC) VIEW_LIBERTY=$@)
	test -s $@
	grep '^views:' $(VIEWS)/liberty_$*.log

# Constraints are written from a session with both corners, so that each
# port budget's reference register is the one nearest the mean at both.
$(VIEWS)/$(DESIGN)_%.sdc: $(SDC_DIR)/$(DESIGN)_%.sdc $(FINAL_DB) $(VIEW_SPEF) $(FLOW_LIB) $(VIEW_SCRIPT)
	$(call view_session,constraints_$*,VIEW_CORNERS="$(CORNERS)" VIEW_SDC=$< VIEW_CONSTRAINTS=$@)
	test -s $@
	! grep -n '^ *\(source\|proc\) ' $@
	grep '^views:' $(VIEWS)/constraints_$*.log

# hand-off folder
VIEW_COMMIT = $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ' modified')
HANDOFF_FILES = $(FINAL_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL) $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

views: $(HANDOFF_FILES) model/wfr_model.py model/gen_cases.py doc/integration.rst
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/model $(HANDOFF)/tests/cases
	cp $(HANDOFF_FILES) doc/integration.rst $(HANDOFF)/
	cp model/*.py $(HANDOFF)/model/
	cp tests/cases/* $(HANDOFF)/tests/cases/
	row() { printf '   * - ``%s``\n     - %s\n     - %s\n     - %s\n' "$$1" "$$2" "$$3" "$$4"; }; \
	{ echo 'Huntsman-WFR $(RELEASE) hand-off views'; echo '==============================='; echo; \
	  echo "Release $(RELEASE)$(GRADE_LABEL), commit $(VIEW_COMMIT), layout run in $(BUILD), collected $$(date -u '+%Y-%m-%d %H:%M UTC')."; \
	  echo 'Each log named below is in that run folder.'; echo; \
	  echo '.. list-table::'; echo '   :header-rows: 1'; echo; \
	  row File View 'Corner or mode' 'Made by'; \
	  row $(DESIGN).gds 'layout, kit cells merged' all final/gds.log; \
	  row $(DESIGN).lef abstract all final/views/layout.log; \
	  row $(DESIGN).v 'netlist without taps and fill' all final/views/layout.log; \
	  row $(DESIGN)_physical.v 'netlist with taps, fill and supply pins' all final/views/layout.log; \
	  for corner in $(CORNERS); do row $(DESIGN).$$corner.spef parasitics $$corner final/views/parasitics.log; done; \
	  for corner in $(CORNERS); do row $(DESIGN)_$$corner.lib 'timing model' $$corner final/views/liberty_$$corner.log; done; \
	  for mode in $(MODES); do row $(DESIGN)_$$mode.sdc constraints $$mode final/views/constraints_$$mode.log; done; \
	  row integration.rst 'integration notes' all 'doc/integration.rst'; \
	  row 'model/*.py' 'bit-exact model' all 'model/'; \
	  row 'tests/cases/*' 'model and testbench cases' all 'tests/cases/'; \
	  echo; echo 'The model needs Python 3 with numpy. From this folder,'; echo; \
	  echo '    python3 model/wfr_model.py tests/cases/workload --report'; echo; \
	  echo 'runs every frame of a case and compares its phase beats and saturation'; \
	  echo 'counts with the case files. It ends with the count of frames that differ'; \
	  echo 'and exits with 1 if any does.'; } > $(HANDOFF)/MANIFEST.rst
	ls -l $(HANDOFF)
