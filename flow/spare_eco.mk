# ============================================================================
# spare_eco.mk -- table bit count change in metal on the routed spare base
# ============================================================================
# A decode table entry with a bit count above 9 is a framing error. The
# change is made in the routed spare base top's metal with its spare cells
# (doc/table_bits_eco.rst); the spare base partition is used as it is.

SPARE_ECO         := spare_eco
SPARE_ECO_TOP     := wdec_top_$(SPARE_ECO)
SPARE_ECO_PATCH   := eco/table_bits.patch
SPARE_ECO_SOURCE  := build/$(SPARE_ECO)/source
SPARE_ECO_BUILD   := build/$(SPARE_ECO_TOP)
SPARE_ECO_FLOW    := flow/$(SPARE_ECO_TOP)
SPARE_ECO_NETLIST := $(SPARE_ECO_BUILD)/synth/synth.v

# Files that either patch may touch, copied from the release sources
SPARE_ECO_COPIED := $(ECO_COPIED) $(sort $(wildcard model/*.py))
SPARE_ECO_RTL    := $(addprefix $(SPARE_ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))

# $(call spare_eco_when_changed,STAGE,INPUTS,COMMAND)
define spare_eco_when_changed
@mkdir -p $(SPARE_ECO_BUILD); \
stamp=$(SPARE_ECO_BUILD)/$(1).stamp; \
sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
  echo "spare eco $(1): inputs unchanged"; \
else \
  rm -f $$stamp; start=$$(date +%s); echo "spare eco $(1): running"; \
  if $(3); then \
    echo $$(( $$(date +%s) - start )) > $(SPARE_ECO_BUILD)/$(1).seconds; \
    echo "$$sum" > $$stamp; echo "spare eco $(1): done in $$(cat $(SPARE_ECO_BUILD)/$(1).seconds) s"; \
  else \
    echo "spare eco $(1): FAILED, see $(SPARE_ECO_BUILD)/$(1).log"; tail -5 $(SPARE_ECO_BUILD)/$(1).log; exit 1; \
  fi; \
fi
endef

.PHONY: spare-eco-source spare-eco-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release sources stay as they are. Both patches are applied, in order,
# to a copy, which the change's design description names.
spare-eco-source:
	$(call spare_eco_when_changed,source,$(ECO_PATCH) $(SPARE_ECO_PATCH) $(SPARE_ECO_COPIED),\
	  rm -rf $(SPARE_ECO_SOURCE) && mkdir -p $(SPARE_ECO_SOURCE) && \
	  cp --parents $(SPARE_ECO_COPIED) $(SPARE_ECO_SOURCE) && \
	  patch -p1 -s -d $(SPARE_ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(SPARE_ECO_BUILD)/source.log 2>&1 && \
	  patch -p1 -s -d $(SPARE_ECO_SOURCE) --no-backup-if-mismatch < $(SPARE_ECO_PATCH) >> $(SPARE_ECO_BUILD)/source.log 2>&1)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist that the changed layout is proved equal to, by the release's
# top synthesis with the partitions as black boxes
spare-eco-synth: spare-eco-source
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(SPARE_ECO_BUILD) TOP_RTL_DIR=$(SPARE_ECO_SOURCE)/rtl

# ----------------------------------------------------------------------------
# Change in metal on the routed spare base top
# ----------------------------------------------------------------------------
# Runs in the spare base's own make, so that the setup reads its partition
# views. The start database is the spare base top's; the results go to the
# change's folder.
.PHONY: spare-eco-layout spare-eco-layout-stage spare-eco-gds spare-eco-gds-stage spare-eco

spare-eco-layout: spare-eco-synth spare-top
	$(call spare_make,spare-eco-layout-stage)

spare-eco-layout-stage:
	$(call spare_eco_when_changed,layout,$(TOP_SETUP) $(SPARE_ECO_FLOW)/eco.tcl $(TOP_BUILD)/final.odb,\
	  SPARE_ECO_BUILD_DIR=$(abspath $(SPARE_ECO_BUILD)) \
	    $(call layout,$(SPARE_ECO_FLOW)/eco.tcl,$(SPARE_ECO_BUILD)/layout.log))

# The spare base's partition GDS, merged for its top, serves as it is.
spare-eco-gds: spare-eco-layout
	$(call spare_make,spare-eco-gds-stage)

spare-eco-gds-stage:
	$(call spare_eco_when_changed,gds,flow/common/stream_gds.py $(SPARE_ECO_BUILD)/final.def $(PARTITION_MERGE_GDS),\
	  $(PYTHON) flow/common/stream_gds.py --def $(SPARE_ECO_BUILD)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    $(addprefix --gds ,$(TOP_CELL_GDS) $(PARTITION_MERGE_GDS)) --allow-empty 'fake.*' \
	    --out $(SPARE_ECO_BUILD)/final.gds > $(SPARE_ECO_BUILD)/gds.log 2>&1)

spare-eco: spare-eco-gds
