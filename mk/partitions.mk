# HARDENED PARTITIONS
# Each partition runs the flow in its own work folder, build/foil_bank and build/foil_tag.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line: DFFHQx4 has
# no scan twin.

PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

partition_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PARTITION_DONT_USE)'
partition_results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base

BANK_FLOW = $(call partition_flow,foil_bank)
BANK_RESULTS = $(call partition_results,foil_bank)
TAG_FLOW = $(call partition_flow,foil_tag)
TAG_RESULTS = $(call partition_results,foil_tag)

# STAGES
# Each stage runs the flow's own steps through stage.sh, which redoes a stage only when the
# content of its inputs changes: the previous stage's result, its hook scripts, the SDC, and
# its own and the shared sections of the configuration files. The flow's dates are not used.
FOIL_STAGE = flow/common/stage.sh

# $(1) short name, $(2) design, $(3) the flow variant whose final database is the partition's:
# repair after a timing repair on the routed database, base without one
define partition_stages
$(1)_FLOW = $$(call partition_flow,$(2))
$(1)_RESULTS = $(BUILD)/$(2)/results/asap7/$(2)/base
$(1)_REPAIR = $(BUILD)/$(2)/results/asap7/$(2)/repair
$(1)_VARIANT = $(3)
$(1)_STAMPS = $(BUILD)/$(2)/stamps
$(1)_CONFIGS = flow/common/partition.mk flow/$(2)/config.mk
$(1)_SDC = constraints/$(2).func.sdc
$(1)_SECTIONS = $$(foreach file,$$($(1)_CONFIGS),$$(file):HEAD $$(file):DESIGN $$(file):TIMING_CORNERS)
$(1)_RTL = $$(filter %.v,$$(shell $$(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=/tmp/$(2)-print print-VERILOG_FILES))
section_$(1) = $$($(1)_SECTIONS) $$(foreach file,$$($(1)_CONFIGS),$$(file):$$(1))

.PHONY: $(1)-synth $(1)-floorplan $(1)-gp $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-synth:
	$(FOIL_STAGE) $$($(1)_STAMPS)/synth "$$($(1)_RTL) $$($(1)_SDC)" \
		"$$(foreach file,$$($(1)_CONFIGS),$$(file):HEAD $$(file):DESIGN $$(file):SYNTHESIS)" \
		"$$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_2_yosys.v" \
		$$($(1)_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(1)-floorplan: $(1)-synth
	$(FOIL_STAGE) $$($(1)_STAMPS)/floorplan \
		"$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_SDC) $$(addprefix flow/common/,pdn.tcl place_macro.tcl scan_swap.tcl tie_share.tcl) flow/$(2)/macro_place.tcl $$(wildcard flow/$(2)/post_floorplan.tcl flow/$(2)/pdn.tcl)" \
		"$$(call section_$(1),FLOORPLAN)" "$$($(1)_RESULTS)/2_floorplan.odb" \
		$$($(1)_FLOW) do-floorplan

# Global placement alone, for continuous integration
$(1)-gp: $(1)-floorplan
	$(FOIL_STAGE) $$($(1)_STAMPS)/gp \
		"$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SDC) $$(addprefix flow/common/,asap7_rc.tcl scan_stitch.tcl supplies.tcl) $$(wildcard flow/$(2)/pins.tcl flow/$(2)/eco_space.tcl)" \
		"$$(call section_$(1),PLACEMENT)" "$$($(1)_RESULTS)/3_3_place_gp.odb" \
		$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-place: $(1)-floorplan
	$(FOIL_STAGE) $$($(1)_STAMPS)/place \
		"$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SDC) $$(addprefix flow/common/,asap7_rc.tcl scan_stitch.tcl supplies.tcl place_report.tcl) $$(wildcard flow/$(2)/pins.tcl flow/$(2)/eco_padding.tcl flow/$(2)/eco_space.tcl)" \
		"$$(call section_$(1),PLACEMENT)" "$$($(1)_RESULTS)/3_place.odb" \
		$$($(1)_FLOW) do-place

$(1)-cts: $(1)-place
	$(FOIL_STAGE) $$($(1)_STAMPS)/cts \
		"$$($(1)_RESULTS)/3_place.odb $$($(1)_SDC) $$(addprefix flow/common/,asap7_rc.tcl pre_cts.tcl post_cts.tcl supplies.tcl) $$(wildcard flow/$(2)/post_cts.tcl)" \
		"$$(call section_$(1),CLOCK_TREE)" "$$($(1)_RESULTS)/4_cts.odb" \
		$$($(1)_FLOW) do-cts

# Global route, whose overflow decides whether detailed routing is worth starting
$(1)-grt: $(1)-cts
	$(FOIL_STAGE) $$($(1)_STAMPS)/grt \
		"$$($(1)_RESULTS)/4_cts.odb $$($(1)_SDC) flow/common/asap7_rc.tcl $$(wildcard flow/$(2)/route_layers.tcl)" \
		"$$(call section_$(1),ROUTING)" "$$($(1)_RESULTS)/5_1_grt.odb" \
		$$($(1)_FLOW) do-5_1_grt

# Detailed route with antenna repair, then filler cells
$(1)-route: $(1)-grt
	$(FOIL_STAGE) $$($(1)_STAMPS)/route \
		"$$($(1)_RESULTS)/5_1_grt.odb" \
		"$$(call section_$(1),ROUTING)" "$$($(1)_RESULTS)/5_route.odb" \
		$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction and the final database
$(1)-final: $(1)-route
	$(FOIL_STAGE) $$($(1)_STAMPS)/final \
		"$$($(1)_RESULTS)/5_route.odb $$($(1)_SDC)" \
		"$$(call section_$(1),FINISHING)" "$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def" \
		$$($(1)_FLOW) do-finish

$(1)-gds: $(1)-final
	$(FOIL_STAGE) $$($(1)_STAMPS)/gds \
		"$$($(1)_RESULTS)/6_final.def" \
		"$$(call section_$(1),FINISHING)" "$$($(1)_RESULTS)/6_final.gds" \
		$$($(1)_FLOW) do-gds

# Timing repair on the routed database, in the flow variant repair: slew, setup and hold repaired on
# the extracted parasitics, new and resized cells legalized, their nets routed again
.PHONY: $(1)-repair $(1)-repair-gds
$(1)-repair: $(1)-final
	$(FOIL_STAGE) $$($(1)_STAMPS)/repair \
		"$$(addprefix $$($(1)_RESULTS)/6_final.,odb spef sdc) $$($(1)_SDC) flow/common/repair.tcl flow/common/asap7_rc.tcl" \
		"$$(call section_$(1),FINISHING) $$(foreach file,$$($(1)_CONFIGS),$$(file):PLACEMENT $$(file):CLOCK_TREE)" \
		"$$(addprefix $$($(1)_REPAIR)/6_final.,odb def v spef sdc)" \
		$$($(1)_FLOW) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/common/repair.tcl RUN_LOG_NAME_STEM=6_repair \
		FOIL_REPAIR_FROM=$(CURDIR)/$$($(1)_RESULTS)

$(1)-repair-gds: $(1)-repair
	$(FOIL_STAGE) $$($(1)_STAMPS)/repair_gds \
		"$$($(1)_REPAIR)/6_final.def" \
		"$$(call section_$(1),FINISHING)" "$$($(1)_REPAIR)/6_final.gds" \
		$$($(1)_FLOW) FLOW_VARIANT=repair do-gds

# The partition's own final GDS, in its variant
.PHONY: $(1)-layout
$(1)-layout: $$(if $$(filter repair,$(3)),$(1)-repair-gds,$(1)-gds)

# VIEWS FOR THE TOP
# One session for each corner, from the SDC without drivers, in build/NAME/views. The final
# database is the partition's variant's.
$(1)_VIEW_RESULTS = $(BUILD)/$(2)/results/asap7/$(2)/$$(if $$(filter 6_final,$$(VIEW_STAGE)),$(3),base)
.PHONY: $(1)-views
$(1)-views: $$(if $$(filter 6_final,$$(VIEW_STAGE)),$(1)-layout)
	for corner in slow fast typical; do \
		$(FOIL_STAGE) $$($(1)_STAMPS)/views_$$(notdir $$($(1)_VIEW_RESULTS))_$$(VIEW_STAGE)_$$$$corner \
			"$$($(1)_VIEW_RESULTS)/$$(VIEW_STAGE).odb $$(wildcard $$($(1)_VIEW_RESULTS)/$$(VIEW_STAGE).spef) $$($(1)_SDC) flow/common/write_views.tcl flow/common/asap7_rc.tcl" \
			"$$($(1)_SECTIONS)" "$(BUILD)/$(2)/views/$(2)_$$$$corner.lib $(BUILD)/$(2)/views/$(2).lef" \
			$$($(1)_FLOW) FLOW_VARIANT=$$(notdir $$($(1)_VIEW_RESULTS)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
			CORNERS=$$$$corner FOIL_VIEW_STAGE=$$(VIEW_STAGE) FOIL_VIEW_DIR=$(CURDIR)/$(BUILD)/$(2)/views || exit 1; \
	done
endef

# The views come from the final database unless a stage is named.
VIEW_STAGE ?= 6_final

# The bank closes by timing repair on its routed database; the tag signed off without one.
$(eval $(call partition_stages,bank,foil_bank,repair))
$(eval $(call partition_stages,tag,foil_tag,base))

# CHECKS
# STAGE picks the database: 3_3_place_gp after global placement, 3_place after detailed.
STAGE ?= 3_place

.PHONY: bank-check tag-check bank-early tag-early
bank-check:
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$(STAGE) \
		FOIL_CHECK_ODB=$(BANK_RESULTS)/$(STAGE).odb FOIL_MACRO_ORIENTS='R0 MY'
tag-check:
	$(TAG_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$(STAGE) \
		FOIL_CHECK_ODB=$(TAG_RESULTS)/$(STAGE).odb FOIL_MACRO_ORIENTS='MY'
bank-early:
	signoff run signoff/foil_bank.toml --early $(BUILD)/foil_bank/results/asap7/foil_bank/base/$(STAGE).odb
tag-early:
	signoff run signoff/foil_tag.toml --early $(BUILD)/foil_tag/results/asap7/foil_tag/base/$(STAGE).odb

# Continuous integration: each partition through global placement, then both checks on it.
.PHONY: ci-bank ci-tag ci-partitions
ci-bank: bank-gp
	$(MAKE) --no-print-directory bank-check STAGE=3_3_place_gp
	$(MAKE) --no-print-directory bank-early STAGE=3_3_place_gp
ci-tag: tag-gp
	$(MAKE) --no-print-directory tag-check STAGE=3_3_place_gp
	$(MAKE) --no-print-directory tag-early STAGE=3_3_place_gp
ci-partitions: ci-bank ci-tag

.PHONY: bank-clean tag-clean
bank-clean:
	rm -rf $(BUILD)/foil_bank/logs $(BUILD)/foil_bank/objects $(BUILD)/foil_bank/reports $(BUILD)/foil_bank/results
	rm -rf $(BUILD)/foil_bank/stamps
tag-clean:
	rm -rf $(BUILD)/foil_tag/logs $(BUILD)/foil_tag/objects $(BUILD)/foil_tag/reports $(BUILD)/foil_tag/results
	rm -rf $(BUILD)/foil_tag/stamps

# LAYOUT PICTURES
# A small PNG of a stage's database, for the run records.
.PHONY: bank-image tag-image
bank-image:
	FOIL_IMAGE_ODB=$(BANK_RESULTS)/$(STAGE).odb FOIL_IMAGE_PNG=$(CURDIR)/$(BUILD)/foil_bank/foil_bank_$(STAGE).png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/save_image.tcl
	convert $(BUILD)/foil_bank/foil_bank_$(STAGE).png -colors 32 -strip $(BUILD)/foil_bank/foil_bank_$(STAGE).png
tag-image:
	FOIL_IMAGE_ODB=$(TAG_RESULTS)/$(STAGE).odb FOIL_IMAGE_PNG=$(CURDIR)/$(BUILD)/foil_tag/foil_tag_$(STAGE).png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/save_image.tcl
	convert $(BUILD)/foil_tag/foil_tag_$(STAGE).png -colors 32 -strip $(BUILD)/foil_tag/foil_tag_$(STAGE).png
