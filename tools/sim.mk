# Simulator command for the project's own checks; included by mk/checks.mk

POPPY       ?= poppy
SIM_THREADS ?= 4

# Four-state run of one testbench: $(SIM_RUN) TOP FILE_LIST. Cell models run
# without their specify blocks, so netlists simulate with zero delay.
SIM_RUN = sh -c '$(POPPY) sim --threads $(SIM_THREADS) -nospecify --top "$$0" -f "$$1"'

# The same with plusargs after the file list: $(SIM_RUN_ARGS) TOP FILE_LIST +ARG..
SIM_RUN_ARGS = sh -c 'top="$$0"; files="$$1"; shift; $(POPPY) sim --threads $(SIM_THREADS) -nospecify --top "$$top" -f "$$files" "$$@"'
