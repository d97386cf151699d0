# ============================================================================
# ir.mk -- static drop maps of both levels
# ============================================================================

IR_TOP_RUN       ?= build/signoff/wdec_top
IR_PARTITION_RUN ?= build/signoff/wdec_partition
IR_IMAGES        ?= doc/images
IR_SUPPLY_VOLTS  ?= 0.7

# The top of each level's scale is that level's share of the drop limit
# (2.0% in the top, 0.4% in the partition), so red marks the limit.
IR_TOP_SCALE_MV       ?= 14.0
IR_PARTITION_SCALE_MV ?= 2.8

.PHONY: ir-maps

# $(call ir_map,RUN,NET,SCALE_MV,IMAGE,FLAGS)
ir_map = $(PYTHON) tests/ir/draw_ir.py --voltage $(1)/ir/$(2).voltage.csv --supply $(IR_SUPPLY_VOLTS) \
  --scale-mv $(3) --out $(IR_IMAGES)/$(4) $(5)

ir-maps:
	@mkdir -p $(IR_IMAGES)
	$(call ir_map,$(IR_TOP_RUN),VDD,$(IR_TOP_SCALE_MV),ir_top_vdd.png,)
	$(call ir_map,$(IR_TOP_RUN),VSS,$(IR_TOP_SCALE_MV),ir_top_vss.png,--ground)
	$(call ir_map,$(IR_PARTITION_RUN),VDD,$(IR_PARTITION_SCALE_MV),ir_partition_vdd.png,)
	$(call ir_map,$(IR_PARTITION_RUN),VSS,$(IR_PARTITION_SCALE_MV),ir_partition_vss.png,--ground)
