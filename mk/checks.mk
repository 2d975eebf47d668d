# The project's own sign-off checks, and a run of each on a bad input that must fail
#
# Each check prints one line, NAME: PASS or FAIL and its figures, and leaves
# its reports and figures in build/checks/NAME. A check that can't run fails.

include tools/sim.mk

DESIGN    ?= huntsman_wfr
BUILD     ?= build/$(DESIGN)
OPENROAD  ?= openroad
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export SIM_RUN

CHECKS_DIR   := build/checks
CELL_MODELS  := $(CHECKS_DIR)/cells/asap7_cells.v
OPENROAD_RUN := $(OPENROAD) -threads 4 -no_init -no_splash -exit

# layout views that the checks read
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF     ?= $(BUILD)/place/$(DESIGN).def
FINAL_DEF     ?= $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

.PHONY: own-checks own-checks-fail scan-shift-sim reset-x-sim clock-report design-figures \
        scan-shift-sim-fails reset-x-sim-fails clock-report-fails design-figures-fails

own-checks: scan-shift-sim reset-x-sim clock-report design-figures lite-reset-entry gate-reset-proof

own-checks-fail: scan-shift-sim-fails reset-x-sim-fails clock-report-fails design-figures-fails lite-reset-entry-fails gate-reset-proof-fails

# Runs a check that must fail: it passes only when the check exits non-zero
# and prints its FAIL line. $(call expect_fail,COMMAND,LOG)
define expect_fail
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then tail -5 $(2); echo "a check passed on a bad input, see $(2)" >&2; exit 1; fi
	@grep -E '^[a-z_]+: FAIL ' $(2) || { tail -5 $(2); echo "no FAIL line in $(2)" >&2; exit 1; }
endef

# kit cell models in every flavour, outside the repository
$(CELL_MODELS): scripts/kit_cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/kit_cell_models.py $@

# scan shift through every chain
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_SHIFT    = $(PYTHON) scripts/scan_shift_sim --cells $(CELL_MODELS)

scan-shift-sim: $(CELL_MODELS) $(SCAN_NETLIST)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift_sim $(SCAN_NETLIST)

# One chain cut in the middle, which the trace sees, and one flop whose scan
# enable is tied low, which only the simulation sees.
scan-shift-sim-fails: $(CELL_MODELS) $(SCAN_NETLIST)
	$(PYTHON) tests/faults/break_scan_chain.py --fault cut $(SCAN_NETLIST) $(CHECKS_DIR)/faults/scan_cut.v
	$(call expect_fail,$(SCAN_SHIFT) --work $(CHECKS_DIR)/faults/scan_cut $(CHECKS_DIR)/faults/scan_cut.v,$(CHECKS_DIR)/faults/scan_cut.log)
	$(PYTHON) tests/faults/break_scan_chain.py --fault hold $(SCAN_NETLIST) $(CHECKS_DIR)/faults/scan_hold.v
	$(call expect_fail,$(SCAN_SHIFT) --work $(CHECKS_DIR)/faults/scan_hold $(CHECKS_DIR)/faults/scan_hold.v,$(CHECKS_DIR)/faults/scan_hold.log)

# AXI4-Lite transfers offered in every cycle around the entry of a lite reset
LITE_ENTRY_DIR   := $(CHECKS_DIR)/lite_reset_entry
ifndef LITE_ENTRY_FILES
LITE_ENTRY_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])') \
                    tb/lite_reset_entry_tb.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.v
endif

.PHONY: lite-reset-entry
lite-reset-entry:
	@mkdir -p $(LITE_ENTRY_DIR)
	@printf '%s\n' $(LITE_ENTRY_FILES) > $(LITE_ENTRY_DIR)/files.f
	@$(SIM_RUN) lite_reset_entry_tb $(LITE_ENTRY_DIR)/files.f > $(LITE_ENTRY_DIR)/sim.log 2>&1; \
	    status=$$?; tail -3 $(LITE_ENTRY_DIR)/sim.log; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LITE_ENTRY_DIR)/sim.log; then \
	        echo "lite_reset_entry: PASS $(filter %lite_reset_entry_tb.sv,$(LITE_ENTRY_FILES)), every run"; \
	    else echo "lite_reset_entry: FAIL see $(LITE_ENTRY_DIR)/sim.log"; exit 1; fi

# The same run on a copy of the lite reset whose port close leaves out the
# third stage, so that a low of one cycle reopens the port while the
# AXI4-Lite registers are still in reset.
LITE_ENTRY_FAULT  := $(CHECKS_DIR)/faults/lite_reset_entry
LITE_ENTRY_CLOCKS  = $(filter %/wfr_clocks.sv rtl/wfr_clocks.sv,$(LITE_ENTRY_FILES))

.PHONY: lite-reset-entry-fails
lite-reset-entry-fails:
	@mkdir -p $(LITE_ENTRY_FAULT)
	test -f "$(LITE_ENTRY_CLOCKS)"
	sed 's/^  assign lite_close = lite_rst_sync | lite_hold | lite_gate_hold | ~stretch\[1\];/  assign lite_close = lite_rst_sync | lite_hold | ~stretch[1];/' \
	    $(LITE_ENTRY_CLOCKS) > $(LITE_ENTRY_FAULT)/wfr_clocks.sv
	! cmp -s $(LITE_ENTRY_CLOCKS) $(LITE_ENTRY_FAULT)/wfr_clocks.sv
	$(call expect_fail,$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(LITE_ENTRY_FAULT) \
	    LITE_ENTRY_FILES="$(patsubst $(LITE_ENTRY_CLOCKS),$(LITE_ENTRY_FAULT)/wfr_clocks.sv,$(LITE_ENTRY_FILES))",$(LITE_ENTRY_FAULT)/check.log)
	@grep -m 3 '^FAIL trial' $(LITE_ENTRY_FAULT)/lite_reset_entry/sim.log \
	    || { echo "no failing trial in $(LITE_ENTRY_FAULT)/lite_reset_entry/sim.log" >&2; exit 1; }

# every clock gate open while its domain's reset is asserted (design review R3)
GATE_RESET_PROOF ?= $(PYTHON) scripts/gate_reset_proof.py --design design.json

# the RTL folder that the faults below patch, the patched copy's for an ECO
FAULT_RTL ?= rtl

.PHONY: gate-reset-proof gate-reset-proof-fails
gate-reset-proof:
	$(GATE_RESET_PROOF) --work $(CHECKS_DIR)/gate_reset_proof

# the sign-off configuration's fault whose datapath clock gate leaves out the
# core reset, and the partial sums given the core reset behind their gate
gate-reset-proof-fails:
	@mkdir -p $(CHECKS_DIR)/faults/gate_reset_proof
	patch -s -o - $(FAULT_RTL)/wfr_solver.sv tests/faults/datapath_gate_no_reset.patch > $(CHECKS_DIR)/faults/gate_reset_proof/wfr_solver.sv
	! cmp -s $(FAULT_RTL)/wfr_solver.sv $(CHECKS_DIR)/faults/gate_reset_proof/wfr_solver.sv
	$(call expect_fail,$(GATE_RESET_PROOF) --work $(CHECKS_DIR)/faults/gate_reset_proof \
	    --replace $(FAULT_RTL)/wfr_solver.sv=$(CHECKS_DIR)/faults/gate_reset_proof/wfr_solver.sv,$(CHECKS_DIR)/faults/gate_reset_proof.log)
	@! grep -q 'is not a design file' $(CHECKS_DIR)/faults/gate_reset_proof.log
	patch -s -o - $(FAULT_RTL)/wfr_intake.sv tests/faults/partial_gate_reset.patch > $(CHECKS_DIR)/faults/gate_reset_proof/wfr_intake.sv
	! cmp -s $(FAULT_RTL)/wfr_intake.sv $(CHECKS_DIR)/faults/gate_reset_proof/wfr_intake.sv
	$(call expect_fail,$(GATE_RESET_PROOF) --work $(CHECKS_DIR)/faults/gate_reset_proof_partial \
	    --replace $(FAULT_RTL)/wfr_intake.sv=$(CHECKS_DIR)/faults/gate_reset_proof/wfr_intake.sv,$(CHECKS_DIR)/faults/gate_reset_proof_partial.log)
	@! grep -q 'is not a design file' $(CHECKS_DIR)/faults/gate_reset_proof_partial.log

# four-state reset of the RTL and the netlists
#
# The reset registers are listed from the RTL on every run. A netlist bit that
# synthesis removed is accepted only with the reason in the synthesis register
# record.
RESET_X_NETLISTS ?= synth=$(SYNTH_NETLIST) layout=$(FINAL_NETLIST)
RESET_X_DESIGN  ?= design.json
RESET_X_HARNESS ?= tb/reset_x/reset_x_tb.sv
RESET_X_RECORD  ?= $(BUILD)/synth/reports/registers.tsv
RESET_X = $(PYTHON) scripts/reset_x_sim --cells $(CELL_MODELS) --design $(RESET_X_DESIGN) --harness $(RESET_X_HARNESS)
RESET_X_FAULT := $(CHECKS_DIR)/faults/reset_x_gate

.PHONY: reset-x-sim-rtl

reset-x-sim: $(CELL_MODELS) $(foreach view,$(RESET_X_NETLISTS),$(lastword $(subst =, ,$(view))))
	$(RESET_X) --record $(RESET_X_RECORD) --work $(CHECKS_DIR)/reset_x_sim --rtl $(addprefix --netlist ,$(RESET_X_NETLISTS))

# the RTL alone, without a layout
reset-x-sim-rtl:
	$(RESET_X) --work $(CHECKS_DIR)/reset_x_sim_rtl --rtl

# The harness variant that never asserts the AXI4-Lite reset, and the sign-off
# configuration's fault whose datapath clock gate leaves out the core reset.
# Each must fail on the registers that it leaves unreset.
reset-x-sim-fails: $(CELL_MODELS)
	$(call expect_fail,$(RESET_X) --work $(CHECKS_DIR)/faults/reset_x --rtl --top reset_x_no_lite_reset_tb,$(CHECKS_DIR)/faults/reset_x.log)
	@grep -q '^rtl: unknown register: u_csr\.' $(CHECKS_DIR)/faults/reset_x.log \
	    || { echo "no AXI4-Lite register unknown in $(CHECKS_DIR)/faults/reset_x.log" >&2; exit 1; }
	@mkdir -p $(RESET_X_FAULT)
	patch -s -o - $(FAULT_RTL)/wfr_solver.sv tests/faults/datapath_gate_no_reset.patch > $(RESET_X_FAULT)/wfr_solver.sv
	! cmp -s $(FAULT_RTL)/wfr_solver.sv $(RESET_X_FAULT)/wfr_solver.sv
	$(call expect_fail,$(RESET_X) --work $(RESET_X_FAULT) --rtl \
	    --replace $(FAULT_RTL)/wfr_solver.sv=$(RESET_X_FAULT)/wfr_solver.sv,$(RESET_X_FAULT).log)
	@grep -q '^rtl: unknown register: u_solver\.u_lanes\.' $(RESET_X_FAULT).log \
	    || { echo "no lane register unknown in $(RESET_X_FAULT).log" >&2; exit 1; }

# clock insertion delay and skew, on the hand-off parasitics, which are
# extracted as the sign-off extracts
CLOCK_SPEF  ?= $(BUILD)/final/views/$(DESIGN).ss.spef
CLOCK_REPORT = CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(SDC_DIR)/$(DESIGN)_func.sdc \
    $(OPENROAD_RUN) scripts/clock_report.tcl

clock-report: $(FINAL_DEF) $(CLOCK_SPEF)
	@mkdir -p $(CHECKS_DIR)/clock_report
	CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock_report $(CLOCK_REPORT) > $(CHECKS_DIR)/clock_report/run.log 2>&1; \
	    status=$$?; sed -n '/^clock /,$$p' $(CHECKS_DIR)/clock_report/run.log; \
	    grep -q '^clock_report: ' $(CHECKS_DIR)/clock_report/run.log || echo "clock_report: FAIL not run"; exit $$status

# limits of 1 ps, and parasitics that do not exist
clock-report-fails: $(FINAL_DEF) $(CLOCK_SPEF)
	$(call expect_fail,CLOCK_LIMITS="core_clk 1 1 lite_clk 1 1" CLOCK_REPORT_DIR=$(CHECKS_DIR)/faults/clock_limits $(CLOCK_REPORT),$(CHECKS_DIR)/faults/clock_limits.log)
	$(call expect_fail,CLOCK_SPEF=$(CHECKS_DIR)/faults/missing.spef CLOCK_DEF=$(FINAL_DEF) CLOCK_REPORT_DIR=$(CHECKS_DIR)/faults/clock_spef $(OPENROAD_RUN) scripts/clock_report.tcl,$(CHECKS_DIR)/faults/clock_spef.log)

# utilization, outline and SLVT share
DESIGN_FIGURES = $(PYTHON) scripts/design_figures.py

design-figures: $(FLOORPLAN_DEF) $(PLACE_DEF) $(FINAL_DEF)
	$(DESIGN_FIGURES) --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --final $(FINAL_DEF) \
	    --figures $(CHECKS_DIR)/design_figures/figures.txt

# A third of the cells made SLVT and the die made square; then the final
# layout, fuller than the floorplan, taken as the start.
design-figures-fails: $(FLOORPLAN_DEF) $(FINAL_DEF)
	$(PYTHON) tests/faults/slvt_def.py --square $(FINAL_DEF) $(CHECKS_DIR)/faults/slvt_square.def
	$(call expect_fail,$(DESIGN_FIGURES) --floorplan $(FLOORPLAN_DEF) --final $(CHECKS_DIR)/faults/slvt_square.def,$(CHECKS_DIR)/faults/design_figures_slvt.log)
	$(call expect_fail,$(DESIGN_FIGURES) --floorplan $(FINAL_DEF) --final $(FINAL_DEF),$(CHECKS_DIR)/faults/design_figures_start.log)

# hand-off views
#
# The abstract against the routed DEF and the GDS, the timing models in a
# wrapper against flat timing and the port budgets, and the written
# constraints in a plain timer against the sign-off report's slack.
HANDOFF_DIR    ?= $(BUILD)/handoff
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
VIEW_CORNERS   := ss ff
VIEW_MODES     := func shift
VIEW_PARASITICS = $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/$(DESIGN).$(corner).spef)
LEF_VIEWS       = $(PYTHON) scripts/check_lef_views.py --def $(FINAL_DEF) --gds $(HANDOFF_DIR)/$(DESIGN).gds
LIBERTY_VIEWS   = $(PYTHON) scripts/check_liberty_views.py --netlist $(HANDOFF_DIR)/$(DESIGN).v \
                      --sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc
SDC_VIEWS       = $(PYTHON) scripts/check_sdc_views.py --netlist $(HANDOFF_DIR)/$(DESIGN).v
BREAK_VIEW      = $(PYTHON) tests/faults/break_views.py

.PHONY: lef-views liberty-views sdc-views lef-views-fails liberty-views-fails sdc-views-fails
own-checks: lef-views liberty-views sdc-views
own-checks-fail: lef-views-fails liberty-views-fails sdc-views-fails

lef-views:
	$(LEF_VIEWS) --lef $(HANDOFF_DIR)/$(DESIGN).lef --work $(CHECKS_DIR)/lef_views

liberty-views:
	$(LIBERTY_VIEWS) $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
	    $(VIEW_PARASITICS) --work $(CHECKS_DIR)/liberty_views

sdc-views:
	$(SDC_VIEWS) $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
	    $(VIEW_PARASITICS) --report $(SIGNOFF_REPORT) --work $(CHECKS_DIR)/sdc_views

# A pin moved by 0.5 um, the width grown by one site, and M9 obstructed over the supply pins
lef-views-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	for fault in lef-pin lef-size lef-supply; do \
	    $(BREAK_VIEW) --fault $$fault $(HANDOFF_DIR)/$(DESIGN).lef $(CHECKS_DIR)/faults/$$fault.lef || exit 1; \
	done
	$(call expect_fail,$(LEF_VIEWS) --lef $(CHECKS_DIR)/faults/lef-pin.lef --work $(CHECKS_DIR)/faults/lef_pin,$(CHECKS_DIR)/faults/lef_pin.log)
	$(call expect_fail,$(LEF_VIEWS) --lef $(CHECKS_DIR)/faults/lef-size.lef --work $(CHECKS_DIR)/faults/lef_size,$(CHECKS_DIR)/faults/lef_size.log)
	$(call expect_fail,$(LEF_VIEWS) --lef $(CHECKS_DIR)/faults/lef-supply.lef --work $(CHECKS_DIR)/faults/lef_supply,$(CHECKS_DIR)/faults/lef_supply.log)

# each macro clocked by a gate of its own, enabled by its chip enable
MACRO_CLOCK_GATES = $(PYTHON) scripts/macro_clock_gates.py

.PHONY: macro-clock-gates macro-clock-gates-fails
own-checks: macro-clock-gates
own-checks-fail: macro-clock-gates-fails

macro-clock-gates: $(FINAL_DEF)
	$(MACRO_CLOCK_GATES) $(FINAL_DEF)

# the first macro gate swapped for a clock buffer
macro-clock-gates-fails: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/faults
	awk '!done && $$1 == "-" && $$2 ~ /u_macro_gate/ { sub(/ICG[A-Za-z0-9_]*/, "BUFx4f_ASAP7_75t_L"); done = 1 } 1' \
	    $(FINAL_DEF) > $(CHECKS_DIR)/faults/macro_buffer.def
	$(call expect_fail,$(MACRO_CLOCK_GATES) $(CHECKS_DIR)/faults/macro_buffer.def,$(CHECKS_DIR)/faults/macro_clock_gates.log)

# the hand-off abstract's outline and pins against release 1.2's, which the
# top level placed
PINS_REFERENCE ?= tests/lef/release-1.2.pins
PINS_EQUAL      = $(PYTHON) scripts/lef_pins.py compare $(PINS_REFERENCE)

.PHONY: pins-equal pins-equal-fails
own-checks: pins-equal
own-checks-fail: pins-equal-fails

pins-equal:
	@mkdir -p $(CHECKS_DIR)/pins_equal
	$(PINS_EQUAL) $(HANDOFF_DIR)/$(DESIGN).lef > $(CHECKS_DIR)/pins_equal/figures.txt; \
	    status=$$?; cat $(CHECKS_DIR)/pins_equal/figures.txt; exit $$status

# the same broken abstracts as for lef-views: a pin moved by 0.5 um, and the
# width grown by one site
pins-equal-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	for fault in lef-pin lef-size; do \
	    $(BREAK_VIEW) --fault $$fault $(HANDOFF_DIR)/$(DESIGN).lef $(CHECKS_DIR)/faults/$$fault.lef || exit 1; \
	done
	$(call expect_fail,$(PINS_EQUAL) $(CHECKS_DIR)/faults/lef-pin.lef,$(CHECKS_DIR)/faults/pins_pin.log)
	$(call expect_fail,$(PINS_EQUAL) $(CHECKS_DIR)/faults/lef-size.lef,$(CHECKS_DIR)/faults/pins_size.log)

# One output's delay tables 20 ps late in the slow view, and one input's hold
# 25 ps short, where the extra hold allowed behind joint inputs must not hide it
liberty-views-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	$(BREAK_VIEW) --fault liberty-arc $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(CHECKS_DIR)/faults/liberty_arc.lib
	$(BREAK_VIEW) --fault liberty-hold $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(CHECKS_DIR)/faults/liberty_hold.lib
	$(call expect_fail,$(LIBERTY_VIEWS) --model ss=$(CHECKS_DIR)/faults/liberty_arc.lib \
	    --spef ss=$(HANDOFF_DIR)/$(DESIGN).ss.spef --work $(CHECKS_DIR)/faults/liberty_arc,$(CHECKS_DIR)/faults/liberty_arc.log)
	$(call expect_fail,$(LIBERTY_VIEWS) --model ss=$(CHECKS_DIR)/faults/liberty_hold.lib \
	    --spef ss=$(HANDOFF_DIR)/$(DESIGN).ss.spef --work $(CHECKS_DIR)/faults/liberty_hold,$(CHECKS_DIR)/faults/liberty_hold.log)

# The sign-off's helper sourced, the core period cut to 880 ps, 20 ps more
# hold uncertainty in shift mode, and no report
sdc-views-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	$(BREAK_VIEW) --fault sdc-source $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(CHECKS_DIR)/faults/sdc_source.sdc
	$(BREAK_VIEW) --fault sdc-period $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(CHECKS_DIR)/faults/sdc_period.sdc
	$(BREAK_VIEW) --fault sdc-hold $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(CHECKS_DIR)/faults/sdc_hold.sdc
	$(call expect_fail,$(SDC_VIEWS) --sdc func=$(CHECKS_DIR)/faults/sdc_source.sdc --spef ss=$(HANDOFF_DIR)/$(DESIGN).ss.spef \
	    --report $(SIGNOFF_REPORT) --work $(CHECKS_DIR)/faults/sdc_source,$(CHECKS_DIR)/faults/sdc_source.log)
	$(call expect_fail,$(SDC_VIEWS) --sdc func=$(CHECKS_DIR)/faults/sdc_period.sdc --spef ss=$(HANDOFF_DIR)/$(DESIGN).ss.spef \
	    --report $(SIGNOFF_REPORT) --work $(CHECKS_DIR)/faults/sdc_period,$(CHECKS_DIR)/faults/sdc_period.log)
	$(call expect_fail,$(SDC_VIEWS) --sdc shift=$(CHECKS_DIR)/faults/sdc_hold.sdc --spef ss=$(HANDOFF_DIR)/$(DESIGN).ss.spef \
	    --report $(SIGNOFF_REPORT) --work $(CHECKS_DIR)/faults/sdc_hold,$(CHECKS_DIR)/faults/sdc_hold.log)
	$(call expect_fail,$(SDC_VIEWS) $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
	    $(VIEW_PARASITICS) --report $(CHECKS_DIR)/faults/missing.json --work $(CHECKS_DIR)/faults/sdc_report,$(CHECKS_DIR)/faults/sdc_report.log)

# hold with the router's joined-input timing
#
# Gates with inputs on one net are timed by the router as switching together
# (its default), at FF, TT and SS in both modes, with the committed constraints
# and the layout's parasitics; the hook of the hand-off views then times each
# input alone in the same session, for comparison. TT takes the SS file, because
# ASAP7 has one set of extraction rules. Another layout, such as an ECO:
#   make joined-hold JOINED_HOLD_LAYOUT=FOLDER JOINED_HOLD_DIR=build/checks/joined_hold/NAME
# (JOINED_HOLD_NETLIST, JOINED_HOLD_ODB and JOINED_HOLD_SS_SPEF and so on name single files).
JOINED_HOLD_LAYOUT  ?= $(BUILD)/final
JOINED_HOLD_NETLIST ?= $(JOINED_HOLD_LAYOUT)/$(DESIGN).v
JOINED_HOLD_ODB     ?=
JOINED_HOLD_SS_SPEF ?= $(JOINED_HOLD_LAYOUT)/$(DESIGN).ss.spef
JOINED_HOLD_FF_SPEF ?= $(JOINED_HOLD_LAYOUT)/$(DESIGN).ff.spef
JOINED_HOLD_TT_SPEF ?= $(JOINED_HOLD_SS_SPEF)
JOINED_HOLD_MODES     ?= $(foreach mode,func shift,--sdc $(mode)=$(SDC_DIR)/$(DESIGN)_$(mode).sdc)
JOINED_HOLD_DIR     ?= $(CHECKS_DIR)/joined_hold
JOINED_HOLD_FAULTS   = $(JOINED_HOLD_DIR)/faults
JOINED_HOLD_RUN      = $(PYTHON) scripts/joined_input_hold.py --pnr "$(PNR)" --hook $(PNR_VIEW_HOOK) \
                           $(if $(JOINED_HOLD_ODB),--odb $(JOINED_HOLD_ODB),--netlist $(JOINED_HOLD_NETLIST))
JOINED_HOLD_SPEFS    = --spef ff=$(JOINED_HOLD_FF_SPEF) --spef tt=$(JOINED_HOLD_TT_SPEF) --spef ss=$(JOINED_HOLD_SS_SPEF)

.PHONY: joined-hold joined-hold-fails
own-checks: joined-hold
own-checks-fail: joined-hold-fails

joined-hold:
	$(JOINED_HOLD_RUN) $(JOINED_HOLD_SPEFS) $(JOINED_HOLD_MODES) --work $(JOINED_HOLD_DIR)

# Copies of both modes' constraints that ask for 48 ps of hold uncertainty in
# place of 8, beyond the release's worst hold margin at every corner; and the
# TT parasitics named by a file that does not exist.
joined-hold-fails:
	@mkdir -p $(JOINED_HOLD_FAULTS)
	for mode in func shift; do \
	    sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 48 /' $(SDC_DIR)/$(DESIGN)_$$mode.sdc \
	        > $(JOINED_HOLD_FAULTS)/hold_uncertainty_$$mode.sdc; \
	    ! cmp -s $(SDC_DIR)/$(DESIGN)_$$mode.sdc $(JOINED_HOLD_FAULTS)/hold_uncertainty_$$mode.sdc || exit 1; \
	done
	$(call expect_fail,$(JOINED_HOLD_RUN) $(JOINED_HOLD_SPEFS) \
	    $(foreach mode,func shift,--sdc $(mode)=$(JOINED_HOLD_FAULTS)/hold_uncertainty_$(mode).sdc) \
	    --work $(JOINED_HOLD_FAULTS)/hold_uncertainty,$(JOINED_HOLD_FAULTS)/hold_uncertainty.log)
	$(call expect_fail,$(JOINED_HOLD_RUN) --spef ff=$(JOINED_HOLD_FF_SPEF) --spef tt=$(JOINED_HOLD_FAULTS)/missing.spef \
	    --spef ss=$(JOINED_HOLD_SS_SPEF) $(JOINED_HOLD_MODES) --work $(JOINED_HOLD_FAULTS)/missing_spef,$(JOINED_HOLD_FAULTS)/missing_spef.log)

# area and power by unit and kind
#
# The instance list of a routed database joined with the sign-off's power per
# instance. Release 1.1's, for example:
#   make breakdown BREAKDOWN_ODB=.../huntsman_wfr_eco/final/huntsman_wfr.odb \
#       BREAKDOWN_POWER=.../signoff/huntsman_wfr_eco/power/instances.tsv BREAKDOWN_REPORT=.../report.json
BREAKDOWN_ODB    ?= $(BUILD)/final/$(DESIGN).odb
BREAKDOWN_POWER  ?= build/signoff/$(DESIGN)/power/instances.tsv
BREAKDOWN_REPORT ?= build/signoff/$(DESIGN)/report.json
BREAKDOWN_LIMITS ?= signoff/$(DESIGN).limits.toml
BREAKDOWN_DIR    := $(BUILD)/breakdown
BREAKDOWN         = $(PYTHON) scripts/breakdown.py --instances $(BREAKDOWN_DIR)/instances.tsv \
                        --report $(BREAKDOWN_REPORT) --limits $(BREAKDOWN_LIMITS)

.PHONY: breakdown breakdown-instances breakdown-fails

breakdown-instances:
	@mkdir -p $(BREAKDOWN_DIR)
	BREAKDOWN_ODB=$(BREAKDOWN_ODB) BREAKDOWN_OUT=$(BREAKDOWN_DIR)/instances.tsv RESULTS_DIR=$(BUILD) \
	    $(PNR) flow/$(DESIGN)/breakdown.tcl > $(BREAKDOWN_DIR)/instances.log 2>&1 \
	    || { tail -25 $(BREAKDOWN_DIR)/instances.log; echo "breakdown: FAIL see $(BREAKDOWN_DIR)/instances.log"; exit 1; }
	@grep '^breakdown: ' $(BREAKDOWN_DIR)/instances.log

breakdown: breakdown-instances
	$(BREAKDOWN) --power $(BREAKDOWN_POWER) --rst $(BREAKDOWN_DIR)/breakdown.rst

# the power table with one row of a logic cell dropped, and with a number spoilt
breakdown-fails: breakdown-instances
	@mkdir -p $(BREAKDOWN_DIR)/faults
	awk -F'\t' '!done && $$1 ~ /^_[0-9]+_$$/ { done = 1; next } 1' $(BREAKDOWN_POWER) > $(BREAKDOWN_DIR)/faults/dropped.tsv
	awk -F'\t' -v OFS='\t' '$$1 ~ /^_[0-9]+_$$/ && !done++ { $$4 = "0.0.1" } 1' $(BREAKDOWN_POWER) > $(BREAKDOWN_DIR)/faults/spoilt.tsv
	$(call expect_fail,$(BREAKDOWN) --power $(BREAKDOWN_DIR)/faults/dropped.tsv,$(BREAKDOWN_DIR)/faults/dropped.log)
	$(call expect_fail,$(BREAKDOWN) --power $(BREAKDOWN_DIR)/faults/spoilt.tsv,$(BREAKDOWN_DIR)/faults/spoilt.log)

# duty of the macros and register groups in the sign-off's workload run, from
# its annotated activity and power table and the breakdown's instance list
DUTY_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
DUTY = $(PYTHON) scripts/duty_table.py --instances $(BREAKDOWN_DIR)/instances.tsv

.PHONY: duty duty-fails

duty: breakdown-instances
	$(DUTY) --activity $(DUTY_ACTIVITY) --power $(BREAKDOWN_POWER) --rst $(BREAKDOWN_DIR)/duty.rst

# an activity file with one line spoilt, and one without its macro enables
duty-fails: breakdown-instances
	@mkdir -p $(BREAKDOWN_DIR)/faults
	awk '/^set "::so::activity\(/ && !done++ { sub(/\{/, "{x") } 1' $(DUTY_ACTIVITY) > $(BREAKDOWN_DIR)/faults/spoilt_activity.tcl
	grep -v 'u_macro.ce_in)' $(DUTY_ACTIVITY) > $(BREAKDOWN_DIR)/faults/no_enables.tcl
	$(call expect_fail,$(DUTY) --activity $(BREAKDOWN_DIR)/faults/spoilt_activity.tcl --power $(BREAKDOWN_POWER),$(BREAKDOWN_DIR)/faults/spoilt_activity.log)
	$(call expect_fail,$(DUTY) --activity $(BREAKDOWN_DIR)/faults/no_enables.tcl --power $(BREAKDOWN_POWER),$(BREAKDOWN_DIR)/faults/no_enables.log)

# release 1.2's area and buffer targets
# the targets of the 1,100 MHz grade unless a grade names its own
RECOVERY_LIMITS ?=
RECOVERY_FIGURES = $(PYTHON) scripts/recovery_figures.py $(RECOVERY_LIMITS)

.PHONY: recovery-figures recovery-figures-fails
own-checks: recovery-figures
own-checks-fail: recovery-figures-fails

recovery-figures: $(FLOORPLAN_DEF) $(FINAL_DEF)
	$(RECOVERY_FIGURES) --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	    --figures $(CHECKS_DIR)/recovery_figures/figures.txt

# every scan flop at four times the drive, and every buffer and inverter of
# synthesis named as a hold buffer
recovery-figures-fails: $(FLOORPLAN_DEF) $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/faults
	sed 's/ SDFHx1_ASAP7_75t_/ SDFHx4_ASAP7_75t_/' $(FLOORPLAN_DEF) > $(CHECKS_DIR)/faults/large_flops.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ && $$3 ~ /^(BUF|INV)/ { $$2 = "hold" NR } 1' \
	    $(FINAL_DEF) > $(CHECKS_DIR)/faults/hold_named.def
	$(call expect_fail,$(RECOVERY_FIGURES) --floorplan $(CHECKS_DIR)/faults/large_flops.def --final $(FINAL_DEF),$(CHECKS_DIR)/faults/recovery_area.log)
	$(call expect_fail,$(RECOVERY_FIGURES) --floorplan $(FLOORPLAN_DEF) --final $(CHECKS_DIR)/faults/hold_named.def,$(CHECKS_DIR)/faults/recovery_buffers.log)

# cost of the clock tree by level, with the sign-off's power per instance
CLOCK_COST_DIR := $(BUILD)/clock_cost

.PHONY: clock-cost
clock-cost:
	@mkdir -p $(CLOCK_COST_DIR)
	CLOCK_ODB=$(BREAKDOWN_ODB) CLOCK_POWER=$(BREAKDOWN_POWER) CLOCK_OUT=$(CLOCK_COST_DIR)/clock_cost.txt RESULTS_DIR=$(BUILD) \
	    $(PNR) flow/$(DESIGN)/clock_cost.tcl > $(CLOCK_COST_DIR)/clock_cost.log 2>&1 \
	    || { tail -5 $(CLOCK_COST_DIR)/clock_cost.log; echo "clock_cost: FAIL see $(CLOCK_COST_DIR)/clock_cost.log"; exit 1; }
	@cat $(CLOCK_COST_DIR)/clock_cost.txt
