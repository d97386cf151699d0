# ============================================================================
# spare_eco.mk -- table bit count change in metal on the routed spare base
# ============================================================================
# A decode table entry with a bit count above 9 is a framing error. The
# change is made in the routed spare base top's metal with its spare cells
# (doc/table_bits_eco.rst); the spare base partition is used as it is.
# Release 1.6 lays the top out again with this change in its RTL, so the
# Makefile no longer includes this file. It runs at commit 068b49d.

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

spare-eco: spare-eco-gds spare-eco-views

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------
# The spare check holds every unused spare to the base's plan and each cell
# of the committed list as joined to the logic. It must fail on a list
# without one used cell and on a list with an unused one.
SPARE_ECO_USED := $(SPARE_ECO_FLOW)/used_spares.txt

.PHONY: spare-eco-check spare-eco-check-stage spare-eco-check-selftest spare-eco-check-selftest-stage spare-eco-masks \
        spare-eco-masks-selftest

spare-eco-check:
	$(call spare_make,spare-eco-check-stage)

spare-eco-check-stage:
	CHECK_BLOCK=$(TOP) SPARE_CHECK_DEF=$(SPARE_ECO_BUILD)/final.def SPARE_USED=$(SPARE_ECO_USED) \
	  $(call layout,$(SPARE_CHECK),$(SPARE_ECO_BUILD)/check_spares.log) && \
	  grep -E '^(PASS|FAIL|INFO  reach|check_spares)' $(SPARE_ECO_BUILD)/check_spares.log

spare-eco-check-selftest:
	$(call spare_make,spare-eco-check-selftest-stage)

spare-eco-check-selftest-stage:
	@mkdir -p build/spare_eco/selftest
	grep -v '^spare_staging_0_or2x2_0$$' $(SPARE_ECO_USED) > build/spare_eco/selftest/short.txt
	cp $(SPARE_ECO_USED) build/spare_eco/selftest/long.txt
	echo spare_staging_0_xor2x1_0 >> build/spare_eco/selftest/long.txt
	@for list in short long; do \
	  if CHECK_BLOCK=$(TOP) SPARE_CHECK_DEF=$(SPARE_ECO_BUILD)/final.def SPARE_USED=build/spare_eco/selftest/$$list.txt \
	       $(layout_command) $(SPARE_CHECK) > build/spare_eco/selftest/$$list.log 2>&1; then \
	    echo "spare check passed on the $$list list: the self-test fails"; exit 1; \
	  fi; \
	  grep -E '^FAIL' build/spare_eco/selftest/$$list.log; \
	done; echo "spare check self-test: failed on both wrong lists, as it must"

# Layer-by-layer difference of the base's and the changed top's GDS. The
# masks above M5 and the base layers must not differ.
SPARE_ECO_HELD := V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 Gate Active fin well GCut Nselect Pselect LIG LISD LVT SDT BOUNDARY

spare-eco-masks:
	$(PYTHON) tests/spares/compare_masks.py --base $(SPARE_TOP_BUILD)/final.gds --changed $(SPARE_ECO_BUILD)/final.gds \
	  --top $(TOP) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --held "$(SPARE_ECO_HELD)" \
	  --report $(SPARE_ECO_BUILD)/masks.rpt > $(SPARE_ECO_BUILD)/masks.log 2>&1; \
	  status=$$?; tail -4 $(SPARE_ECO_BUILD)/masks.rpt; exit $$status

# ----------------------------------------------------------------------------
# Views and hand-off of the changed top
# ----------------------------------------------------------------------------
# Written by the release top's scripts from the changed database, each corner
# in a session of its own. The partition's views are the spare base's.
SPARE_ECO_VIEWS      := $(SPARE_ECO_BUILD)/views
SPARE_ECO_VIEW_FILES  = $(subst $(TOP_VIEWS),$(SPARE_ECO_VIEWS),$(TOP_VIEW_FILES))
SPARE_ECO_HANDOFF    := build/handoff/$(SPARE_ECO)

.PHONY: spare-eco-views spare-eco-views-stage spare-eco-handoff

spare-eco-views: spare-eco-layout
	$(call spare_make,spare-eco-views-stage)

spare-eco-views-stage:
	@ls $(SPARE_ECO_VIEW_FILES) > /dev/null 2>&1 || rm -f $(SPARE_ECO_BUILD)/views.stamp
	$(call spare_eco_when_changed,views,$(TOP_SETUP) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/top_lef.py \
	    $(HANDOFF_FLOW)/mode_sdc.tcl constraints/$(TOP)_shift.sdc $(SPARE_ECO_BUILD)/final.odb $(SPARE_ECO_BUILD)/final.sdc,\
	  $(foreach corner,$(TOP_VIEW_CORNERS),PYTHON=$(PYTHON) VIEW_CORNER=$(corner) TOP_BUILD_DIR=$(abspath $(SPARE_ECO_BUILD)) \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(SPARE_ECO_BUILD)/views_$(corner).log) &&) \
	  MODE_LEVEL=$(TOP) TOP_SDC=constraints/$(TOP)_shift.sdc MODE_SDC=$(abspath $(SPARE_ECO_VIEWS))/$(TOP)_shift.sdc \
	    TOP_BUILD_DIR=$(abspath $(SPARE_ECO_BUILD)) $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(SPARE_ECO_BUILD)/views_shift.log))

# The spare base's partition and the changed top, beside the others
spare-eco-handoff:
	rm -rf $(SPARE_ECO_HANDOFF)
	mkdir -p $(SPARE_ECO_HANDOFF)/$(PARTITION) $(SPARE_ECO_HANDOFF)/$(TOP)
	cp -r $(SPARE_HANDOFF)/$(PARTITION)/. $(SPARE_ECO_HANDOFF)/$(PARTITION)/
	cp $(SPARE_ECO_BUILD)/final.gds $(SPARE_ECO_HANDOFF)/$(TOP)/$(TOP).gds
	cp $(SPARE_ECO_VIEW_FILES) $(SPARE_ECO_HANDOFF)/$(TOP)/
	cp $(SPARE_ECO_USED) $(SPARE_ECO_HANDOFF)/$(TOP)/
	cp doc/images/$(SPARE_ECO)/ir_top_vdd.png doc/images/$(SPARE_ECO)/ir_top_vss.png $(SPARE_ECO_HANDOFF)/$(TOP)/
	@echo "spare-eco-handoff: $$(find $(SPARE_ECO_HANDOFF) -type f | wc -l) files in $(SPARE_ECO_HANDOFF)"

# The comparison must fail where a held layer differs or is missing.
spare-eco-masks-selftest:
	tests/spares/masks_selftest.sh '$(PYTHON)' $(PLATFORM_DIR)/KLayout/asap7.lyp build/spare_eco/masks_selftest

# Highlighting needs the viewer's window, which runs without a display and
# closes at the script's end.
.PHONY: spare-eco-picture

spare-eco-picture: spare-eco-layout
	@mkdir -p doc/images/$(SPARE_ECO)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(SPARE_ECO_FLOW)/picture.tcl \
	  > $(SPARE_ECO_BUILD)/picture.log 2>&1
