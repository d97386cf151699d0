# ============================================================================
# checks.mk -- scan shift, four-state, SLVT, metal spacing and abstract checks
# ============================================================================

include tools/checks.mk

CHECK_BUILD  ?= build/checks
CHECK_STAGES ?= final route cts place

# Latest result of a level, in the order of CHECK_STAGES
# $(call latest_view,LEVEL,EXTENSION)
latest_view = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),build/$(1)/$(stage).$(2))))

.PHONY: check-scan check-xsim check-slvt check-spacing spacing-selftest check-abstract abstract-selftest

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chain lengths are traced in the netlist, then a pattern is flushed through
# every chain in shift mode and compared at scan_out.
SCAN_CELL_DIR          ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELLS             ?= $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MACROS            ?= $(sort $(wildcard rtl/models/fake*.sv))
SCAN_PARTITION_NETLIST ?= $(call latest_view,wdec_partition,v)
SCAN_TOP_NETLIST       ?= $(call latest_view,wdec_top,v)
# Instance name prefix of spare flops, which stand off the chains; empty
# where a level has none, so that every flop must be on a chain.
SCAN_SPARES            ?=

# The simulator command takes its arguments from the script as $1 to $4.
check-scan:
	@tests/scan/check_scan.sh --python '$(PYTHON)' --out $(CHECK_BUILD)/scan \
	  --simulate '$(call scan_simulate,"$$1","$$2","$$3","$$4")' \
	  --models '$(abspath $(SCAN_CELLS) $(SCAN_MACROS))' $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  --level 'wdec_partition 4 tests/scan/scan_partition_tb.sv $(SCAN_PARTITION_NETLIST)' \
	  --level 'wdec_top 19 tests/scan/scan_top_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)'

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------
# Both resets at their minimum length from an unknown start, a table load
# into idle lanes and the stream of XSIM_CASE with register traffic. No
# control or scan output may be unknown afterwards.
XSIM_RTL  ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv))
XSIM_TB   ?= tests/xsim/xsim_tb.sv
XSIM_CASE ?= tests/cases/basic
XSIM_SEED ?= 1

check-xsim:
	@tests/xsim/check_xsim.sh --out $(CHECK_BUILD)/xsim --simulate '$(call xsim_simulate,"$$1","$$2","$$3","$$4")' \
	  --testbench "$(XSIM_TB)" --case "$(XSIM_CASE)" --seed "$(XSIM_SEED)" $(XSIM_RTL)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The specification allows SLVT cells up to 25% of the cells, in every
# level and over the four partitions and the top together.
SLVT_LIMIT_PCT      ?= 25
SLVT_PARTITION_VIEW ?= $(call latest_view,wdec_partition,def)
SLVT_TOP_VIEW       ?= $(call latest_view,wdec_top,def)

check-slvt:
	@$(PYTHON) tests/slvt/slvt_share.py --limit $(SLVT_LIMIT_PCT) \
	  wdec_partition:4:$(or $(SLVT_PARTITION_VIEW),build/wdec_partition/final.def) \
	  wdec_top:1:$(or $(SLVT_TOP_VIEW),build/wdec_top/final.def)

# ----------------------------------------------------------------------------
# Metal spacing at short edges
# ----------------------------------------------------------------------------
# Every gap below 18 nm on M1 to M3, between edges of any length, over the
# whole die of each level. The sign-off deck leaves out gaps at short edges
# and reads a sample of windows.
SPACING_TECH   ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
SPACING_LEVELS ?= wdec_partition=build/wdec_partition/final.gds wdec_top=build/wdec_top/final.gds

check-spacing:
	@mkdir -p $(CHECK_BUILD)/spacing
	@$(PYTHON) tests/spacing/check_spacing.py --tech $(SPACING_TECH) --threads $(CHECK_THREADS) \
	  --markers $(CHECK_BUILD)/spacing/places.txt $(SPACING_LEVELS)

# The check on cases with known gaps and without a layer
spacing-selftest:
	@PYTHON=$(PYTHON) bash tests/spacing/selftest.sh $(SPACING_TECH) build/spacing_selftest

# ----------------------------------------------------------------------------
# Abstracts against their layouts
# ----------------------------------------------------------------------------
# Every piece of a level's metal on M1 to M9 inside its abstract's
# obstructions and pins, layer by layer. Each level is NAME=LEF,GDS.
ABSTRACT_LEVELS ?= wdec_partition=build/wdec_partition/views/wdec_partition.lef,build/wdec_partition/final.gds \
                   wdec_top=build/wdec_top/views/wdec_top.lef,build/wdec_top/final.gds

check-abstract:
	@mkdir -p $(CHECK_BUILD)/abstract
	@$(PYTHON) tests/abstract/check_abstract.py --tech $(SPACING_TECH) --threads $(CHECK_THREADS) \
	  --markers $(CHECK_BUILD)/abstract/places.txt $(ABSTRACT_LEVELS)

# The check on cases with known faults, a LEF that it cannot read and a
# missing GDS
abstract-selftest:
	@PYTHON=$(PYTHON) bash tests/abstract/selftest.sh $(SPACING_TECH) build/abstract_selftest
