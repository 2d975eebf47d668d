# Speed grades; included by the Makefile before anything else
#
# Both grades lay out release 1.8's function, which is release 1.3's RTL with
# the patches in eco/ applied to a copy, and that copy's synthesis, in the
# same outline and pins. The default GRADE=1100 runs the layout stages in
# build/huntsman_wfr at 909 ps. GRADE=1200 runs them in the grade's folder,
# with constraints that make writes from the 1,100 MHz grade's (so that the
# two can't drift apart) and the grade's settings in
# flow/huntsman_wfr/grade_1200.tcl. Every child of make sees the grade as
# FLOW_GRADE, which the flow's settings read.

GRADE_NAME      := huntsman_wfr_1200
GRADE_BUILD     := build/$(GRADE_NAME)
GRADE_PERIOD_PS := 833
GRADE_RELEASE   := 1.8
GRADE_CONFIG    := signoff/$(GRADE_NAME).toml
GRADE_SDC_DIR   := $(GRADE_BUILD)/constraints
GRADE_SDCS      := $(GRADE_SDC_DIR)/huntsman_wfr_func.sdc $(GRADE_SDC_DIR)/huntsman_wfr_shift.sdc
GRADE_DESIGN    := $(GRADE_BUILD)/src/design.json
# the patched sources and their synthesis (mk/eco.mk), which both grades lay out
GRADE_RTL_SRC    := build/huntsman_wfr_eco/src
GRADE_RTL_DESIGN := $(GRADE_RTL_SRC)/design.json
GRADE_NETLIST    := build/huntsman_wfr_eco/synth/huntsman_wfr.v

export FLOW_GRADE := $(GRADE)

ifeq ($(GRADE),1100)
LAYOUT_BUILD    := build/huntsman_wfr
GRADE_SETTINGS  :=
SDC_DIR         := constraints
FLOW_NETLIST    := $(GRADE_NETLIST)
RELEASE         := 1.8
GRADE_LABEL     := , the 1,100 MHz grade (level huntsman_wfr, core clock 909 ps)
# The own checks of the function take the patched copy, not rtl/.
RESET_X_DESIGN   = $(GRADE_RTL_DESIGN)
RESET_X_HARNESS  = $(GRADE_RTL_SRC)/tb/reset_x/reset_x_tb.sv
RESET_X_RECORD   = $(dir $(GRADE_NETLIST))reports/registers.tsv
RESET_X_NETLISTS = synth=$(GRADE_NETLIST) layout=$(FINAL_NETLIST)
FAULT_RTL        = $(GRADE_RTL_SRC)/rtl
GATE_RESET_PROOF = $(PYTHON) scripts/gate_reset_proof.py --design $(GRADE_RTL_DESIGN)
LITE_ENTRY_FILES = $(ECO_LITE_ENTRY_FILES)
else ifeq ($(GRADE),1200)
LAYOUT_BUILD    := $(GRADE_BUILD)
GRADE_SETTINGS  := flow/huntsman_wfr/grade_1200.tcl
SDC_DIR         := $(GRADE_SDC_DIR)
FLOW_NETLIST    := $(GRADE_NETLIST)
FLOW_SDC        := $(GRADE_SDC_DIR)/huntsman_wfr_func.sdc
RELEASE         := $(GRADE_RELEASE)
GRADE_LABEL     := , the 1,200 MHz speed grade (level huntsman_wfr_1200, core clock 833 ps)
else
$(error GRADE is 1100 or 1200, not $(GRADE))
endif

# the grade's constraints and design description, from the 1,100 MHz grade's
$(GRADE_SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sources.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_sources.py sdc --period-ps $(GRADE_PERIOD_PS) --in $< --out $@

$(GRADE_DESIGN): $(GRADE_RTL_DESIGN) scripts/grade_sources.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_sources.py design --period-ps $(GRADE_PERIOD_PS) --sdc-dir $(GRADE_SDC_DIR) \
	    --in $< --out $@

.PHONY: grade-sources
grade-sources: $(GRADE_SDCS) $(GRADE_DESIGN)

# The grade's layout, views and checks are made from the 1,100 MHz grade's
# make, which builds the patched sources and their synthesis first.
ifeq ($(GRADE),1100)

GRADE_MAKE   = $(MAKE) --no-print-directory GRADE=1200
GRADE_CHECKS := build/checks/grade_1200
GRADE_CHECK_SETTINGS = CHECKS_DIR=$(GRADE_CHECKS) SYNTH_NETLIST=$(GRADE_NETLIST) \
    RESET_X_RECORD=$(dir $(GRADE_NETLIST))reports/registers.tsv \
    SIGNOFF_REPORT=build/signoff/$(GRADE_NAME)/report.json LITE_ENTRY_FILES="$(ECO_LITE_ENTRY_FILES)" \
    RESET_X_DESIGN=$(ECO_DESIGN) RESET_X_HARNESS=$(ECO_SRC)/tb/reset_x/reset_x_tb.sv \
    FAULT_RTL=$(ECO_SRC)/rtl \
    GATE_RESET_PROOF="$(PYTHON) scripts/gate_reset_proof.py --design $(ECO_DESIGN)" \
    RECOVERY_LIMITS="--area-limit 11690 --buffer-limit 10000" \
    LEF_REFERENCE=$(LAYOUT_BUILD)/handoff/$(DESIGN).lef

.PHONY: grade-layout grade-views grade-own-checks grade-own-checks-fail grade-ci

grade-layout: grade-sources
	$(MAKE) --no-print-directory eco-synth
	$(GRADE_MAKE) final gds

# the hand-off views, and the 1,100 MHz grade's abstract, which the grade's
# must equal
grade-views: grade-layout
	$(MAKE) --no-print-directory views
	$(GRADE_MAKE) views

grade-own-checks: grade-sources
	status=0; \
	$(GRADE_MAKE) -k $(GRADE_CHECK_SETTINGS) own-checks lef-equal || status=1; \
	$(MAKE) --no-print-directory eco-lite-reset-entry-netlist ECO_CHECKS=$(GRADE_CHECKS) \
	    ECO_ENTRY_NETLIST=$(GRADE_BUILD)/final/$(DESIGN).v || status=1; \
	exit $$status

grade-own-checks-fail: grade-sources
	status=0; \
	$(GRADE_MAKE) -k $(GRADE_CHECK_SETTINGS) own-checks-fail lef-equal-fails || status=1; \
	$(MAKE) --no-print-directory -k eco-lite-reset-entry-netlist-fails ECO_CHECKS=$(GRADE_CHECKS) || status=1; \
	exit $$status

# CI: the grade's synthesis and placement, with the sign-off's early checks
# and the floorplan check
grade-ci: grade-sources
	$(MAKE) --no-print-directory eco-synth
	$(GRADE_MAKE) place check-floorplan
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD)/place/$(DESIGN).def --out build/signoff/$(GRADE_NAME).early

endif
