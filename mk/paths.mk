# Worst setup and hold paths of a sign-off run, and the listing on broken reports

SIGNOFF_OUT      ?= build/signoff/$(DESIGN)
WORST_PATHS_MODE ?= func
WORST_PATHS       = $(PYTHON) scripts/worst_paths.py --mode $(WORST_PATHS_MODE)
WORST_SETUP      := timing/$(WORST_PATHS_MODE)/SS/setup.rpt
WORST_HOLD       := timing/$(WORST_PATHS_MODE)/FF/hold.rpt
WORST_FAULTS     := $(CHECKS_DIR)/faults/worst_paths

.PHONY: worst-paths worst-paths-fails

worst-paths:
	$(WORST_PATHS) --count 5 --signoff $(SIGNOFF_OUT) --out $(CHECKS_DIR)/worst_paths.rst

# The setup report with its first slack line taken out, no hold report, and
# a sixth path asked of reports that show five in a group
worst-paths-fails:
	@mkdir -p $(dir $(WORST_FAULTS)/no_slack/$(WORST_SETUP)) $(dir $(WORST_FAULTS)/no_slack/$(WORST_HOLD)) \
	    $(dir $(WORST_FAULTS)/no_hold/$(WORST_SETUP))
	awk '/ slack \((MET|VIOLATED)\)$$/ && !done++ { next } 1' $(SIGNOFF_OUT)/$(WORST_SETUP) \
	    > $(WORST_FAULTS)/no_slack/$(WORST_SETUP)
	! cmp -s $(SIGNOFF_OUT)/$(WORST_SETUP) $(WORST_FAULTS)/no_slack/$(WORST_SETUP)
	cp $(SIGNOFF_OUT)/$(WORST_HOLD) $(WORST_FAULTS)/no_slack/$(WORST_HOLD)
	cp $(SIGNOFF_OUT)/$(WORST_SETUP) $(WORST_FAULTS)/no_hold/$(WORST_SETUP)
	rm -f $(WORST_FAULTS)/no_hold/$(WORST_HOLD)
	$(call expect_fail,$(WORST_PATHS) --count 5 --signoff $(WORST_FAULTS)/no_slack \
	    --out $(WORST_FAULTS)/no_slack.rst,$(WORST_FAULTS)/no_slack.log)
	$(call expect_fail,$(WORST_PATHS) --count 5 --signoff $(WORST_FAULTS)/no_hold \
	    --out $(WORST_FAULTS)/no_hold.rst,$(WORST_FAULTS)/no_hold.log)
	$(call expect_fail,$(WORST_PATHS) --count 6 --signoff $(SIGNOFF_OUT) \
	    --out $(WORST_FAULTS)/sixth.rst,$(WORST_FAULTS)/sixth.log)

# Worst setup and hold slack by class of path (ports, macros, all) of the
# final layout, on the hand-off parasitics, and the same on parasitics that
# do not exist
PATH_CLASSES_CORNER ?= ss
PATH_CLASSES = PATHS_DEF=$(BUILD)/final/$(DESIGN).def PATHS_SDC=$(SDC_DIR)/$(DESIGN)_func.sdc \
    PATHS_CORNER=$(PATH_CLASSES_CORNER) $(OPENROAD_RUN) scripts/path_classes.tcl

.PHONY: path-classes path-classes-fails

path-classes:
	@mkdir -p $(CHECKS_DIR)/path_classes
	PATHS_SPEF=$(BUILD)/final/views/$(DESIGN).$(PATH_CLASSES_CORNER).spef \
	    PATHS_OUT=$(CHECKS_DIR)/path_classes/$(PATH_CLASSES_CORNER).txt $(PATH_CLASSES) \
	    > $(CHECKS_DIR)/path_classes/$(PATH_CLASSES_CORNER).log 2>&1; \
	    status=$$?; sed -n '/^class /,$$p' $(CHECKS_DIR)/path_classes/$(PATH_CLASSES_CORNER).log; exit $$status

path-classes-fails:
	$(call expect_fail,PATHS_SPEF=$(CHECKS_DIR)/faults/missing.spef PATHS_OUT=$(CHECKS_DIR)/faults/path_classes.txt \
	    $(PATH_CLASSES),$(CHECKS_DIR)/faults/path_classes.log)
