# HAND-OFF VIEWS
# What chip integration takes, for each revision: the merged GDS, the top's abstract, netlist,
# Liberty at three corners, SPEF at three corners from sign-off's extraction and an SDC for each
# mode, and the partitions' abstracts. The top's sign-off run must have been made, since its
# parasitics are the ones signed off. Each corner's timing model and each mode's SDC is written
# in a session of its own (flow/common/handoff.tcl).

HANDOFF_CORNERS := slow:SS fast:FF typical:TT

# $(1) revision, $(2) top results, $(3) top sign-off folder, $(4) bank views, $(5) bank results
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(BUILD)/handoff/$(1)
	mkdir -p $(BUILD)/handoff/$(1)/foil_bank $(BUILD)/handoff/$(1)/foil_tag
	for pair in $(HANDOFF_CORNERS); do \
		corner=$$$${pair%%:*}; \
		$(FOIL_ORFS) BANK_VIEWS=$(abspath $(4)) FLOW_VARIANT=$(notdir $(2)) run \
			RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(1)_$$$$corner \
			CORNERS=$$$$corner FOIL_HANDOFF_MODE=func FOIL_HANDOFF_PART=model FOIL_HANDOFF_SDC=$(CURDIR)/constraints/foil.func.sdc \
			FOIL_HANDOFF_ODB=$(abspath $(2))/6_final.odb \
			FOIL_HANDOFF_SPEF=$(abspath $(3))/parasitics/$$$${pair#*:}.spef \
			FOIL_HANDOFF_TYPICAL_LIBS="$(abspath $(4))/foil_bank_typical.lib $(abspath $(FOIL_TAG_VIEWS))/foil_tag_typical.lib" \
			FOIL_HANDOFF_DIR=$(abspath $(BUILD))/handoff/$(1) || exit 1; \
	done
	for mode in func shift; do \
		$(FOIL_ORFS) BANK_VIEWS=$(abspath $(4)) FLOW_VARIANT=$(notdir $(2)) run \
			RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(1)_$$$${mode}_sdc \
			CORNERS=slow FOIL_HANDOFF_MODE=$$$$mode FOIL_HANDOFF_PART=sdc FOIL_HANDOFF_SDC=$(CURDIR)/constraints/foil.$$$$mode.sdc \
			FOIL_HANDOFF_ODB=$(abspath $(2))/6_final.odb FOIL_HANDOFF_DIR=$(abspath $(BUILD))/handoff/$(1) || exit 1; \
	done
	cp $(2)/6_final.gds $(BUILD)/handoff/$(1)/foil.gds
	cp $(2)/6_final.v $(BUILD)/handoff/$(1)/foil.v
	for pair in $(HANDOFF_CORNERS); do cp $(3)/parasitics/$$$${pair#*:}.spef $(BUILD)/handoff/$(1)/foil_$$$${pair%%:*}.spef; done
	cp $(4)/foil_bank.lef $(4)/foil_bank_slow.lib $(4)/foil_bank_fast.lib $(4)/foil_bank_typical.lib $(BUILD)/handoff/$(1)/foil_bank/
	cp $(5)/6_final.v $(BUILD)/handoff/$(1)/foil_bank/foil_bank.v
	cp $(FOIL_TAG_VIEWS)/foil_tag.lef $(FOIL_TAG_VIEWS)/foil_tag_slow.lib $(FOIL_TAG_VIEWS)/foil_tag_fast.lib \
		$(FOIL_TAG_VIEWS)/foil_tag_typical.lib $(BUILD)/handoff/$(1)/foil_tag/
	cp $(BUILD)/foil_tag/results/asap7/foil_tag/base/6_final.v $(BUILD)/handoff/$(1)/foil_tag/foil_tag.v
	cd $(BUILD)/handoff/$(1) && find . -type f | sort | xargs sha1sum > MANIFEST
	@echo "handoff-$(1): views in $(BUILD)/handoff/$(1)"
endef

$(eval $(call handoff_rules,base,$(FOIL_BUILD)/results/asap7/foil/base,$(BUILD)/signoff/foil,$(FOIL_BANK_VIEWS),$(BUILD)/foil_bank/results/asap7/foil_bank/repair))
$(eval $(call handoff_rules,eco,$(FOIL_BUILD)/results/asap7/foil/eco,$(BUILD)/signoff/foil_eco,$(BUILD)/foil_bank/views_eco,$(BUILD)/foil_bank/results/asap7/foil_bank/eco_fix))

.PHONY: handoff
handoff: handoff-base handoff-eco
