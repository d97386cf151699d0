# ============================================================================
# ir.mk -- static drop by instance, drop maps and power by level
# ============================================================================

IR_TOP_RUN          ?= build/signoff/wdec_top
IR_PARTITION_RUN    ?= build/signoff/wdec_partition
IR_TOP_CONFIG       ?= signoff/wdec_top.toml
IR_PARTITION_CONFIG ?= signoff/wdec_partition.toml
IR_INSTANCES        ?= u_partition_0 u_partition_1 u_partition_2 u_partition_3
IR_IMAGES           ?= doc/images
IR_SUPPLY_VOLTS     ?= 0.7
IR_LOAD_FACTOR      ?= 1.25
IR_LIMIT_PCT        ?= 3.0

# The top of each map's scale is that level's share of the drop limit at the
# raised load (2.0% and 0.4% of 0.7 V, times 1.25), so red marks the share.
IR_TOP_SCALE_MV       ?= 17.5
IR_PARTITION_SCALE_MV ?= 3.5
IR_TOP_PIXELS         ?= 2
IR_PARTITION_PIXELS   ?= 4

# Names the layouts' commit on every map, beside the one run that the map
# shows. Give the commit and the run's record when the runs were not made
# from this checkout.
IR_RUN_LABEL ?= commit $(shell git describe --always --dirty 2>/dev/null)

.PHONY: ir-instances ir-maps power-levels

# ----------------------------------------------------------------------------
# Drop of every partition instance and of the top at the raised load
# ----------------------------------------------------------------------------
ir-instances:
	@$(PYTHON) tests/ir/ir_instances.py --top-run $(IR_TOP_RUN) --partition-run $(IR_PARTITION_RUN) \
	  --instances $(IR_INSTANCES) --supply $(IR_SUPPLY_VOLTS) --load-factor $(IR_LOAD_FACTOR) \
	  --limit-pct $(IR_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Drop maps at the raised load
# ----------------------------------------------------------------------------
# $(call ir_map,RUN,NET,SCALE_MV,PIXELS,IMAGE,TITLE,FLAGS)
ir_map = $(PYTHON) tests/ir/draw_ir.py --voltage $(1)/ir/$(2).voltage.csv --supply $(IR_SUPPLY_VOLTS) \
  --load-factor $(IR_LOAD_FACTOR) --scale-mv $(3) --pixels-per-bin $(4) --out $(IR_IMAGES)/$(5) \
  --title "$(6) $(2) at $(IR_LOAD_FACTOR) x virus power" --label '$(IR_RUN_LABEL), run in $(1)' $(7)

IR_TOP_NOTE ?= "a partition shows as the one node that joins its supply pins"

ir-maps:
	@mkdir -p $(IR_IMAGES)
	$(call ir_map,$(IR_TOP_RUN),VDD,$(IR_TOP_SCALE_MV),$(IR_TOP_PIXELS),ir_top_vdd.png,wdec_top,--note $(IR_TOP_NOTE))
	$(call ir_map,$(IR_TOP_RUN),VSS,$(IR_TOP_SCALE_MV),$(IR_TOP_PIXELS),ir_top_vss.png,wdec_top,--note $(IR_TOP_NOTE) --ground)
	$(call ir_map,$(IR_PARTITION_RUN),VDD,$(IR_PARTITION_SCALE_MV),$(IR_PARTITION_PIXELS),ir_partition_vdd.png,wdec_partition,)
	$(call ir_map,$(IR_PARTITION_RUN),VSS,$(IR_PARTITION_SCALE_MV),$(IR_PARTITION_PIXELS),ir_partition_vss.png,wdec_partition,--ground)

# ----------------------------------------------------------------------------
# Power at the virus load by level
# ----------------------------------------------------------------------------
power-levels:
	@$(PYTHON) tests/ir/level_power.py --partition-run $(IR_PARTITION_RUN) --partition-config $(IR_PARTITION_CONFIG) \
	  --top-run $(IR_TOP_RUN) --top-config $(IR_TOP_CONFIG)
