# Speed grades; included by the Makefile before anything else
#
# Release 1.5 is a 1,200 MHz grade of release 1.4: release 1.4's patched
# sources and their synthesis, laid out afresh with the same scripts, in the
# same outline and pins. A make with GRADE=1200 runs the layout stages in the
# grade's folder, with constraints that make writes from the 1,100 MHz
# grade's (so that the two can't drift apart) and the grade's settings in
# flow/huntsman_wfr/grade_1200.tcl. Every child of make sees the grade as
# FLOW_GRADE, which the flow's settings read.

GRADE_NAME      := huntsman_wfr_1200
GRADE_BUILD     := build/$(GRADE_NAME)
GRADE_PERIOD_PS := 833
GRADE_RELEASE   := 1.5
GRADE_CONFIG    := signoff/$(GRADE_NAME).toml
GRADE_SDC_DIR   := $(GRADE_BUILD)/constraints
GRADE_SDCS      := $(GRADE_SDC_DIR)/huntsman_wfr_func.sdc $(GRADE_SDC_DIR)/huntsman_wfr_shift.sdc
GRADE_DESIGN    := $(GRADE_BUILD)/src/design.json
# release 1.4's patched sources and their synthesis (mk/eco.mk)
GRADE_RTL_DESIGN := build/huntsman_wfr_eco/src/design.json
GRADE_NETLIST    := build/huntsman_wfr_eco/synth/huntsman_wfr.v

export FLOW_GRADE := $(GRADE)

ifeq ($(GRADE),1100)
LAYOUT_BUILD    := build/huntsman_wfr
GRADE_SETTINGS  :=
SDC_DIR         := constraints
else ifeq ($(GRADE),1200)
LAYOUT_BUILD    := $(GRADE_BUILD)
GRADE_SETTINGS  := flow/huntsman_wfr/grade_1200.tcl
SDC_DIR         := $(GRADE_SDC_DIR)
FLOW_NETLIST    := $(GRADE_NETLIST)
FLOW_SDC        := $(GRADE_SDC_DIR)/huntsman_wfr_func.sdc
RELEASE         := $(GRADE_RELEASE)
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
