# Cells and area of the syntheses by unit, and the same table refused on broken inputs

SYNTH_UNITS_DIR    := $(CHECKS_DIR)/synth_units
SYNTH_UNITS_FAULTS := $(SYNTH_UNITS_DIR)/faults
SYNTH_UNITS_OUT    ?= $(SYNTH_UNITS_DIR)/synth_units.rst
SYNTH_UNITS         = $(PYTHON) scripts/synth_units.py --units flow/common.tcl --macro fakeram_256x128

# release 1.3 and the patched copy of release 1.4; further LABEL=NETLIST words add columns
SYNTH_UNITS_INPUTS := 1.3=$(SYNTH_NETLIST) 1.4=$(ECO_NETLIST)
SYNTH_UNITS_MORE   ?=

.PHONY: synth-units synth-units-fails

# The netlists are read as they stand. Naming them as prerequisites would
# let make start a synthesis over them.
synth-units:
	$(SYNTH_UNITS) --out $(SYNTH_UNITS_OUT) $(SYNTH_UNITS_INPUTS) $(SYNTH_UNITS_MORE)

# Release 1.3's netlist cut off in the middle, and the same netlist with one
# cell of a type that its cell usage report does not list
synth-units-fails:
	@mkdir -p $(SYNTH_UNITS_FAULTS)/cut/reports $(SYNTH_UNITS_FAULTS)/no_area/reports
	head -n $$(( $$(wc -l < $(SYNTH_NETLIST)) / 2 )) $(SYNTH_NETLIST) > $(SYNTH_UNITS_FAULTS)/cut/$(DESIGN).v
	cp $(dir $(SYNTH_NETLIST))reports/cells.txt $(SYNTH_UNITS_FAULTS)/cut/reports/cells.txt
	$(call expect_fail,$(SYNTH_UNITS) 1.3=$(SYNTH_NETLIST) cut=$(SYNTH_UNITS_FAULTS)/cut/$(DESIGN).v,$(SYNTH_UNITS_FAULTS)/cut.log)
	@grep -q 'cut short' $(SYNTH_UNITS_FAULTS)/cut.log || { echo "$(SYNTH_UNITS_FAULTS)/cut.log: failed for another reason" >&2; exit 1; }
	sed '0,/^  TIEHIx1_ASAP7_75t_L /s//  TIEHIx2_ASAP7_75t_L /' $(SYNTH_NETLIST) > $(SYNTH_UNITS_FAULTS)/no_area/$(DESIGN).v
	cp $(dir $(SYNTH_NETLIST))reports/cells.txt $(SYNTH_UNITS_FAULTS)/no_area/reports/cells.txt
	$(call expect_fail,$(SYNTH_UNITS) 1.3=$(SYNTH_NETLIST) no_area=$(SYNTH_UNITS_FAULTS)/no_area/$(DESIGN).v,$(SYNTH_UNITS_FAULTS)/no_area.log)
	@grep -q 'cell type TIEHIx2_ASAP7_75t_L, which has no area' $(SYNTH_UNITS_FAULTS)/no_area.log \
	    || { echo "$(SYNTH_UNITS_FAULTS)/no_area.log: failed for another reason" >&2; exit 1; }
