# ============================================================================
# Makefile -- build, test and sign-off targets of the decoder
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include tests/checks.mk
include tests/flat/flat.mk
include tests/ir/ir.mk

.DEFAULT_GOAL := all

.PHONY: all handoff ci bench signoff

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the partition, and
# GDS, netlist, SPEF and SDC of the top, gathered in build/handoff.
HANDOFF := build/handoff

all: handoff

handoff: partition-layout top-layout
	@mkdir -p $(HANDOFF)/wdec_partition $(HANDOFF)/wdec_top
	cp build/wdec_partition/final.gds build/wdec_partition/views/* $(HANDOFF)/wdec_partition/
	cp build/wdec_top/final.gds build/wdec_top/final.v build/wdec_top/final.sdc $(HANDOFF)/wdec_top/
	cp tests/cases/virus.in.hex tests/cases/virus.out.hex $(HANDOFF)/

# ----------------------------------------------------------------------------
# Whole sign-off from the committed files
# ----------------------------------------------------------------------------
signoff: all
	bash tests/signoff.sh

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	bash tests/ci.sh

# ----------------------------------------------------------------------------
# Testbench on the RTL, every run, through the sign-off command
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/wdec_top.toml --only lock,design,bench --out build/bench
