# ============================================================================
# handoff.mk  Views of each level for chip integration
# ============================================================================

# Each level's views come from its final database: GDS, LEF, Liberty at
# each corner (one corner a session), netlist, SPEF and one resolved SDC
# per mode, with a manifest. The kit has one extraction rule set, so the
# SPEF is the same for every corner.
HANDOFF_DIR := $(BUILD)/handoff

# $(1) short name, $(2) design, $(3) SDC of the timing views
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.spef
	rm -rf $(HANDOFF_DIR)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(2) $(HANDOFF_DIR)/logs
	cp $$($(1)_DIR)/6_final.gds $(HANDOFF_DIR)/$(2)/$(2).gds
	cp $$($(1)_DIR)/6_final.v $(HANDOFF_DIR)/$(2)/$(2).v
	for corner in ss tt ff; do cp $$($(1)_DIR)/6_final.spef $(HANDOFF_DIR)/$(2)/$(2)_$$$$corner.spef; done
	for corner in ss tt ff; do \
	  $$($(1)_ENV) SDC_FILE=$(3) VIEW_STAGE=6_final VIEW_DIR=$(HANDOFF_DIR)/$(2) VIEW_CORNER=$$$$corner \
	    $(OPENROAD) flow/lib/handoff_view.tcl > $(HANDOFF_DIR)/logs/$(2)_view_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(2)_view_$$$$corner.log; exit 1; }; \
	done
	rm -f $(HANDOFF_DIR)/$(2)/*_insertion.tcl
	for mode in func shift mbist; do \
	  $$($(1)_ENV) HANDOFF_MODE=$$$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(2)/$(2)_$$$$mode.sdc \
	    $(OPENROAD) flow/lib/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(2)_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(2)_sdc_$$$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)/$(2) $$($(1)_DIR)
endef

$(eval $(call handoff_rules,tile,mac_tile,constraints/mac_tile_func.sdc))
$(eval $(call handoff_rules,top,mac_array,constraints/mac_array_func.sdc))

.PHONY: handoff
handoff: handoff-tile handoff-top
