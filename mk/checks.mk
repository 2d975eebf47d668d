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
FINAL_SPEF    ?= $(BUILD)/final/ss.spef

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/ss.spef: $(BUILD)/final/$(DESIGN).odb

.PHONY: own-checks own-checks-fail scan-shift-sim reset-x-sim clock-report design-figures \
        scan-shift-sim-fails reset-x-sim-fails clock-report-fails design-figures-fails

own-checks: scan-shift-sim reset-x-sim clock-report design-figures

own-checks-fail: scan-shift-sim-fails reset-x-sim-fails clock-report-fails design-figures-fails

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

# four-state reset of the RTL and the netlists
RESET_X_NETLISTS ?= synth=$(SYNTH_NETLIST) layout=$(FINAL_NETLIST)
RESET_X = $(PYTHON) scripts/reset_x_sim --cells $(CELL_MODELS)

reset-x-sim: $(CELL_MODELS) $(foreach view,$(RESET_X_NETLISTS),$(lastword $(subst =, ,$(view))))
	$(RESET_X) --work $(CHECKS_DIR)/reset_x_sim --rtl $(addprefix --netlist ,$(RESET_X_NETLISTS))

# The harness variant never asserts the AXI4-Lite reset.
reset-x-sim-fails: $(CELL_MODELS)
	$(call expect_fail,$(RESET_X) --work $(CHECKS_DIR)/faults/reset_x --rtl --top reset_x_no_lite_reset_tb,$(CHECKS_DIR)/faults/reset_x.log)

# clock insertion delay and skew
CLOCK_SPEF  ?= $(FINAL_SPEF)
CLOCK_REPORT = CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD_RUN) scripts/clock_report.tcl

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
