# ============================================================================
# tools.mk -- commands of the synthesis, layout and proof tools
# ============================================================================

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE   ?= poppy

export THREADS FLOW_HOME PLATFORM_DIR

# ----------------------------------------------------------------------------
# Slow-corner Liberty, in the order that synthesis and layout read it
# ----------------------------------------------------------------------------
ASAP7_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
ASAP7_SS_LIBS   := $(foreach vt,RVT LVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib.gz)))
PARTITION_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES,LOG)
synthesize = THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG)
layout = $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
# The same command for a script that takes the script's path last
layout_command = $(PNR_EXE) -threads $(THREADS) -no_splash -exit
# The layout tool's repair of a routed database, sourced by the top's
# route_repair stage
ROUTE_REPAIR_HOOK ?= $(abspath tools/hooks/route_repair.tcl)
export ROUTE_REPAIR_HOOK

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan is held off
# and the scan outputs, which the RTL ties low, are taken off both sides.
# $(call equivalence,TOP,NETLIST,RUN_DIR,STAGES,SOURCES,MACRO_LIBS,CLOCKS,LOG)
equivalence = mkdir -p $(3)/in && \
  $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(6)) --remove-port scan_out \
    -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(5) > $(8) 2>&1 && \
  $(PYTHON) tools/equiv_job.py --top $(1) --netlist $(2) --run-dir $(3) --stages $(4) \
    $(addprefix --lib ,$(ASAP7_SS_LIBS) $(6)) $(addprefix --clock ,$(7)) \
    --constant scan_en=0 --remove-port scan_out --threads $(THREADS) >> $(8) 2>&1 && \
  (cd $$(realpath $(3)) && $(EQUIV_EXE) --config job.yaml >> $(abspath $(8)) 2>&1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)
