# ============================================================================
# Makefile -- build, test and sign-off targets of the decoder
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include flow/eco.mk
include flow/grade.mk
include flow/compact.mk
include flow/spare.mk
include flow/repair.mk
include tests/checks.mk
include tests/flat/flat.mk
include tests/ir/ir.mk
include tests/timing/timing.mk

.DEFAULT_GOAL := all

.PHONY: all handoff ci bench signoff

all: handoff

# ----------------------------------------------------------------------------
# Whole sign-off from the committed files
# ----------------------------------------------------------------------------
SIGNOFF_FLAGS ?=
signoff: all
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash tests/signoff.sh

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
