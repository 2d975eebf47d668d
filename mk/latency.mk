# Frame latency at four and five iterations on release 1.4's patched RTL, the
# function of both grades; included by the Makefile after mk/eco.mk

LATENCY_DIR   := $(CHECKS_DIR)/frame_latency
LATENCY_FILES  = $(ECO_RTL) $(ECO_SRC)/tb/huntsman_wfr_tb.sv $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.sv \
                 $(ECO_SRC)/tb/models/fakeram_256x128.v
LATENCY_TABLE  = $(PYTHON) scripts/frame_latency.py

.PHONY: frame-latency frame-latency-fails

# The workload runs at four iterations. Its first three frames at five
# iterations play through the tilt test, which takes any count.
frame-latency: $(ECO_DESIGN)
	@mkdir -p $(LATENCY_DIR)
	$(PYTHON) tests/latency/five_iterations.py $(LATENCY_DIR)/cases
	printf '%s\n' $(LATENCY_FILES) > $(LATENCY_DIR)/files.f
	$(SIM_RUN_ARGS) huntsman_wfr_tb $(LATENCY_DIR)/files.f +test=workload > $(LATENCY_DIR)/four.log 2>&1
	$(SIM_RUN_ARGS) huntsman_wfr_tb $(LATENCY_DIR)/files.f +test=tilt +cases=$(LATENCY_DIR)/cases > $(LATENCY_DIR)/five.log 2>&1
	$(LATENCY_TABLE) --four $(LATENCY_DIR)/four.log --five $(LATENCY_DIR)/five.log --out $(LATENCY_DIR)/latency.rst

# a run cut off before its last frame
frame-latency-fails:
	@mkdir -p $(LATENCY_DIR)/faults
	head -n $$(grep -n '^frame ' $(LATENCY_DIR)/five.log | head -1 | cut -d: -f1) $(LATENCY_DIR)/five.log > $(LATENCY_DIR)/faults/cut.log
	$(call expect_fail,$(LATENCY_TABLE) --four $(LATENCY_DIR)/four.log --five $(LATENCY_DIR)/faults/cut.log \
	    --out $(LATENCY_DIR)/faults/latency.rst,$(LATENCY_DIR)/faults/latency.log)
