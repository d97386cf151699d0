# ============================================================================
# checks.mk -- simulator commands of the project's own checks
# ============================================================================

ifndef SIM_EXE
include tools/tools.mk
endif

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 300

# ----------------------------------------------------------------------------
# Scan shift on a netlist
# ----------------------------------------------------------------------------
# The kit's cell models run without their specify blocks, and the netlist,
# which sets no time unit, takes the testbench's. Without delays, a flop
# deep in a clock tree could take its neighbour's new value in the same
# edge. That would shorten its chain and fail the check, never pass it.
# $(call scan_simulate,FILE_LIST,TOP,CHAINS_FILE,LOG)
scan_simulate = timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 -nospecify \
  --timescale 1ns/1ps --threads $(CHECK_THREADS) +chains=$(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Four-state run of the RTL
# ----------------------------------------------------------------------------
# $(call xsim_simulate,FILE_LIST,TOP,SEED,LOG)
xsim_simulate = timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
  --threads $(CHECK_THREADS) > $(4) 2>&1
