# ============================================================================
# flat.mk -- flat timing and skew across the hierarchy
# ============================================================================

FLAT_BUILD             ?= build/flat
FLAT_CORNERS           ?= SS FF
FLAT_MODES             ?= func shift
FLAT_SKEW_LIMIT_PS     ?= 100
FLAT_SDC_DIR           ?= constraints
FLAT_SDC_FUNC          ?= $(FLAT_SDC_DIR)/wdec_top_func.sdc
FLAT_SDC_SHIFT         ?= $(FLAT_SDC_DIR)/wdec_top_shift.sdc
FLAT_TOP_NETLIST       ?= build/wdec_top/final.v
FLAT_TOP_SPEF          ?= build/wdec_top/final.spef
FLAT_PARTITION_NETLIST ?= build/wdec_partition/final.v
FLAT_PARTITION_SPEF    ?= build/wdec_partition/views/wdec_partition_SS.spef
FLAT_INSTANCES         ?= u_partition_0 u_partition_1 u_partition_2 u_partition_3
FLAT_PARTITION_SPEFS   ?= $(foreach instance,$(FLAT_INSTANCES),$(instance)=$(FLAT_PARTITION_SPEF))

.PHONY: check-flat

# One session of flat timing
# $(call flat_session,CORNER,MODE,BUILD,LOG,MORE_SETTINGS)
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_BUILD=$(3) \
  FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_SDC_FUNC=$(FLAT_SDC_FUNC) FLAT_SDC_SHIFT=$(FLAT_SDC_SHIFT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEFS="$(FLAT_PARTITION_SPEFS)" $(5) \
  sta -no_splash -exit tests/flat/flat_timing.tcl > $(4) 2>&1

# ----------------------------------------------------------------------------
# One session a corner and mode
# ----------------------------------------------------------------------------
# The extraction rules are the same at every corner, so one parasitics file
# of each level serves both corners. The sessions run side by side and every
# PASS and FAIL line is gathered at the end.
check-flat:
	@mkdir -p $(FLAT_BUILD); \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_session,$$corner,$$mode,$(FLAT_BUILD),$(FLAT_BUILD)/$${corner}_$$mode.log) & \
	  done; \
	done; \
	wait; \
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_BUILD)/$${corner}_$$mode.log; \
	    grep -E '^(PASS|FAIL) flat' $$log; \
	    grep -q '^FAIL flat' $$log && status=1; \
	    for item in parasitics setup hold registers skew; do \
	      if ! grep -qE "^(PASS|FAIL) flat $$corner/$$mode $$item:" $$log; then \
	        echo "FAIL flat $$corner/$$mode $$item: no result, see $$log"; \
	        status=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS check-flat"; else echo "FAIL check-flat"; fi; \
	exit $$status
