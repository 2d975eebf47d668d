# Lite reset entry bench of release 1.4, on the patched RTL and on netlists; included by mk/eco.mk

ECO_ENTRY_BENCH       = $(ECO_SRC)/tb/lite_reset_entry_tb.sv
ECO_ENTRY_MODELS      = $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv $(ECO_SRC)/tb/models/fakeram_256x128.v
ECO_ENTRY_GATES       = +define+LITE_NETLIST $(CELL_MODELS) $(ECO_SRC)/tb/models/fakeram_256x128.v
ECO_ENTRY_RELEASE_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
ECO_ENTRY_FAULTS      = $(ECO_CHECKS)/faults

# netlists: a routed netlist of the patched function, and release 1.3's
# synthesis, which must fail
ECO_ENTRY_NETLIST     ?= $(ECO_BUILD)/final/$(DESIGN).v
RELEASE_ENTRY_NETLIST ?= build/$(DESIGN)/synth/$(DESIGN).v

# The spacing failures of the bench carry this text.
SPACING_FAILURE = lite clock spacing: lite_clk rose

.PHONY: eco-lite-reset-entry eco-lite-reset-entry-fails eco-lite-reset-entry-netlist eco-lite-reset-entry-netlist-fails

# The bench skips the spacing check on a design without the clock module,
# which only the sign-off's flattened copies are, so here it must have run.
SPACING_CHECKED = grep -Eq '^lite clock spacing: [1-9][0-9]* rising edges' $(1)/lite_reset_entry/sim.log \
    || { echo "lite_reset_entry: FAIL the spacing was not checked, see $(1)/lite_reset_entry/sim.log"; exit 1; }

eco-lite-reset-entry: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_CHECKS) \
	    LITE_ENTRY_FILES="$(ECO_RTL) $(ECO_ENTRY_BENCH) $(ECO_ENTRY_MODELS)"
	@$(call SPACING_CHECKED,$(ECO_CHECKS))

# Release 1.3's RTL gives a lite edge one core period after the last marked
# one, so the bench must fail there on its spacing check and not only on the
# edge of the reset.
eco-lite-reset-entry-fails: $(ECO_DESIGN)
	! cmp -s rtl/wfr_clocks.sv $(ECO_SRC)/rtl/wfr_clocks.sv
	$(call expect_fail,$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_ENTRY_FAULTS)/release_rtl \
	    LITE_ENTRY_FILES="$(ECO_ENTRY_RELEASE_RTL) $(ECO_ENTRY_BENCH) $(ECO_ENTRY_MODELS)",$(ECO_ENTRY_FAULTS)/release_rtl.log)
	@grep -m 3 '$(SPACING_FAILURE)' $(ECO_ENTRY_FAULTS)/release_rtl/lite_reset_entry/sim.log \
	    || { echo "no spacing failure in $(ECO_ENTRY_FAULTS)/release_rtl/lite_reset_entry/sim.log" >&2; exit 1; }

# The netlist is not made here, because that would start the ECO's layout.
eco-lite-reset-entry-netlist: $(ECO_DESIGN) $(CELL_MODELS)
	@test -s $(ECO_ENTRY_NETLIST) || { echo "lite_reset_entry: FAIL no netlist $(ECO_ENTRY_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_CHECKS)/netlist \
	    LITE_ENTRY_FILES="$(ECO_ENTRY_GATES) $(ECO_ENTRY_NETLIST) $(ECO_ENTRY_BENCH)"
	@$(call SPACING_CHECKED,$(ECO_CHECKS)/netlist)

eco-lite-reset-entry-netlist-fails: $(ECO_DESIGN) $(CELL_MODELS)
	@test -s $(RELEASE_ENTRY_NETLIST) || { echo "no netlist $(RELEASE_ENTRY_NETLIST)" >&2; exit 1; }
	$(call expect_fail,$(MAKE) --no-print-directory lite-reset-entry CHECKS_DIR=$(ECO_ENTRY_FAULTS)/release_netlist \
	    LITE_ENTRY_FILES="$(ECO_ENTRY_GATES) $(RELEASE_ENTRY_NETLIST) $(ECO_ENTRY_BENCH)",$(ECO_ENTRY_FAULTS)/release_netlist.log)
	@grep -m 3 '$(SPACING_FAILURE)' $(ECO_ENTRY_FAULTS)/release_netlist/lite_reset_entry/sim.log \
	    || { echo "no spacing failure in $(ECO_ENTRY_FAULTS)/release_netlist/lite_reset_entry/sim.log" >&2; exit 1; }
