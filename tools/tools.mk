# Tool commands, synthesis and equivalence checking; included by the Makefile

# results that later steps read
SYNTH_DIR      := build/huntsman_wfr/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/huntsman_wfr.v
SYNTH_STAGES   := $(SYNTH_DIR)/stages
EQCHECK_DIR    := build/huntsman_wfr/eqcheck

# inputs that the Makefile or the layout flow may set
SYNTH_RTL      ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SYNTH_SDC      ?= constraints/huntsman_wfr_func.sdc
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_LIKE     ?=
PLACED_NETLIST ?= build/huntsman_wfr/place/huntsman_wfr.v

# tools
FLOW_HOME      ?= /opt/orfs/flow
GATESYN        ?= gatesyn
EQCHECK        ?= eqcheck
LAYPNR         ?= laypnr

# kit views, slow corner; LVT first so registers and clock gates are LVT
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
SYNTH_LIBS     := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                  $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_LEFS     := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_DIR)/lef/fakeram_256x128.lef
SYNTH_RC       := $(ASAP7_DIR)/setRC.tcl

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(SYNTH_RTL) $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_LIBS)" "$(SYNTH_LEFS)" $(SYNTH_RC) "$(SYNTH_RTL)" $(SYNTH_LIKE) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log

# equivalence of the netlists with the RTL
empty :=
space := $(empty) $(empty)
comma := ,

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real folder with its inputs in in/.
# The placed netlist also holds the scan flops that the flow swapped in at RVT.
EQCHECK_LIBS     := $(SYNTH_LIBS) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
EQCHECK_LIBERTY  := $(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))
EQCHECK_PHYSICAL := $(subst $(space),$(comma) ,$(foreach vt,L R SL,$(foreach cell,TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,'$(cell)_ASAP7_75t_$(vt)')))
EQCHECK_REF      = $(GATESYN) ref --top huntsman_wfr $(addprefix --lib ,$(EQCHECK_LIBS)) --threads 4

.PHONY: eqcheck-synth eqcheck-placed
eqcheck-synth: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth/in
	$(EQCHECK_REF) --findings $(EQCHECK_DIR)/synth/in/ref.findings -o $(EQCHECK_DIR)/synth/in/ref.v $(SYNTH_RTL)
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/huntsman_wfr.v
	cp -r $(SYNTH_STAGES) $(EQCHECK_DIR)/synth/in/stages
	sed "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck/synth.yaml > $(EQCHECK_DIR)/synth/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/synth) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -3 eqcheck.out; exit $$status

# The placed netlist has scan: scan_en is held low and scan_out is taken off both sides.
eqcheck-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)/placed
	mkdir -p $(EQCHECK_DIR)/placed/in
	$(EQCHECK_REF) --remove-port scan_out --findings $(EQCHECK_DIR)/placed/in/ref.findings \
	    -o $(EQCHECK_DIR)/placed/in/ref.v $(SYNTH_RTL)
	tclsh tools/eqcheck/remove_outputs.tcl $(PLACED_NETLIST) $(EQCHECK_DIR)/placed/in/huntsman_wfr.v scan_out
	cp -r $(SYNTH_STAGES) $(EQCHECK_DIR)/placed/in/stages
	sed "s|@LIBERTY@|$(EQCHECK_LIBERTY)|; s|@PHYSICAL@|$(EQCHECK_PHYSICAL)|" tools/eqcheck/placed.yaml > $(EQCHECK_DIR)/placed/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/placed) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -3 eqcheck.out; exit $$status
