# Spare cell groups of a layout, and the same check on a copy that lacks one

SPARE_DEF   ?= $(BUILD)/final/$(DESIGN).def
SPARE_CELLS  = $(PYTHON) scripts/spare_cells.py
SPARE_FAULT := $(CHECKS_DIR)/faults/spare_group

.PHONY: spare-cells spare-cells-fails
own-checks: spare-cells
own-checks-fail: spare-cells-fails

# spares that an ECO took into the function, whose inputs leave the tie
SPARE_IN_USE ?=

spare-cells: $(SPARE_DEF)
	$(SPARE_CELLS) --work $(CHECKS_DIR)/spare_cells $(SPARE_DEF) $(addprefix --in-use ,$(SPARE_IN_USE))

# The group taken out is the one whose loss leaves a register farthest from
# the others, so that the copy misses the reach.
spare-cells-fails: $(SPARE_DEF)
	$(PYTHON) tests/faults/drop_spare_group.py $(SPARE_DEF) $(SPARE_FAULT).def
	$(call expect_fail,$(SPARE_CELLS) --work $(SPARE_FAULT) $(SPARE_FAULT).def $(addprefix --in-use ,$(SPARE_IN_USE)),$(SPARE_FAULT).log)
	@! grep -q 'which no tie cell drives' $(SPARE_FAULT).log

# The placement stage creates the groups and the clock tree stage frees and
# protects their flops, so both stamps also sum their script.
ifeq ($(BUILD),$(LAYOUT_BUILD))
$(BUILD)/place/inputs.sha256: flow/$(DESIGN)/spares.tcl
$(BUILD)/cts/inputs.sha256: flow/$(DESIGN)/spares.tcl
endif
