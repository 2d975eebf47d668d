# Place-and-route command; included by the Makefile after tools.mk

PNR_THREADS ?= 4
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

# equivalence of the placed netlist with the RTL, for CI
PLACED_EQUIVALENCE := eqcheck-placed

# The hand-off timing views and the routed stages time each input of a gate
# alone, as flat timing does.
PNR_VIEW_HOOK   := tools/views.tcl
PNR_TIMING_HOOK := tools/timing.tcl
