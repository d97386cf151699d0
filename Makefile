# ============================================================================
# Makefile -- build, test and sign-off targets of the decoder
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include tests/checks.mk

.DEFAULT_GOAL := all

.PHONY: all ci bench signoff

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
all: partition-place top-place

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
