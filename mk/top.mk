# TOP LEVEL FOIL

FLOW_HOME ?= /opt/orfs/flow

FOIL_BUILD := $(BUILD)/foil
FOIL_RESULTS := $(FOIL_BUILD)/results/asap7/foil/base

# The platform sets DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FOIL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The partitions' abstracts, as their flows write them
FOIL_BANK_VIEWS ?= $(BUILD)/foil_bank/views
FOIL_TAG_VIEWS ?= $(BUILD)/foil_tag/views
FOIL_BANK_GDS ?= $(BUILD)/foil_bank/results/asap7/foil_bank/repair/6_final.gds
FOIL_TAG_GDS ?= $(BUILD)/foil_tag/results/asap7/foil_tag/base/6_final.gds

# One stage at a time: the flow's rules for a stage's SDC race under -j.
FOIL_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/foil/config.mk \
	WORK_HOME=$(abspath $(FOIL_BUILD)) \
	BANK_VIEWS=$(abspath $(FOIL_BANK_VIEWS)) \
	TAG_VIEWS=$(abspath $(FOIL_TAG_VIEWS)) \
	BANK_GDS=$(abspath $(FOIL_BANK_GDS)) \
	TAG_GDS=$(abspath $(FOIL_TAG_GDS)) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FOIL_DONT_USE)" \
	$(FOIL_ORFS_ARGS)

# SOURCES BY CONTENT
# The partitions' views count too: the flow rebuilds every stage when they change, and the
# copies below must follow it. The stamp holds a digest of the sources and is rewritten only
# when that changes, so that make sees a new date only on new content. With FOIL_STAGE_ADOPT=1
# it takes the date of the synthesized netlist, and the built stages stand as they are.
FOIL_SOURCES = $(wildcard rtl/*.v) constraints/foil.func.sdc $(wildcard flow/foil/*) \
	$(wildcard $(FOIL_BANK_VIEWS)/foil_bank* $(FOIL_TAG_VIEWS)/foil_tag*)
FOIL_SOURCES_STAMP := $(FOIL_BUILD)/stamps/sources

$(FOIL_SOURCES_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(FOIL_SOURCES); do printf '%s ' "$${file#$(BUILD)/}"; sha1sum < $$file; done | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "foil: sources changed"; fi
	@if [ "$${FOIL_STAGE_ADOPT:-0}" = 1 ] && [ -f $(FOIL_BUILD)/synth.v ]; then touch -r $(FOIL_BUILD)/synth.v $@; fi

.PHONY: FORCE
FORCE:

.PHONY: foil-synth foil-floorplan foil-place foil-cts foil-route foil-final foil-repair foil-clean

foil-synth: $(FOIL_BUILD)/synth.v
foil-floorplan: $(FOIL_BUILD)/floorplan.odb
foil-place: $(FOIL_BUILD)/placed.odb
foil-cts: $(FOIL_BUILD)/cts.odb
foil-route: $(FOIL_BUILD)/routed.odb
foil-final: $(FOIL_BUILD)/final.gds
foil-repair: $(FOIL_BUILD)/repair.gds

# Each stage starts clean, since the flow does not track its hook scripts.
$(FOIL_BUILD)/synth.v: $(FOIL_SOURCES_STAMP)
	$(FOIL_ORFS) clean_synth
	$(FOIL_ORFS) synth
	cp $(FOIL_RESULTS)/1_2_yosys.v $@

$(FOIL_BUILD)/floorplan.odb: $(FOIL_BUILD)/synth.v
	$(FOIL_ORFS) clean_floorplan
	$(FOIL_ORFS) floorplan
	cp $(FOIL_RESULTS)/2_floorplan.odb $@

$(FOIL_BUILD)/placed.odb: $(FOIL_BUILD)/floorplan.odb
	$(FOIL_ORFS) clean_place
	$(FOIL_ORFS) place
	cp $(FOIL_RESULTS)/3_place.odb $@

$(FOIL_BUILD)/cts.odb: $(FOIL_BUILD)/placed.odb
	$(FOIL_ORFS) clean_cts
	$(FOIL_ORFS) cts
	cp $(FOIL_RESULTS)/4_cts.odb $@

# Global route, detailed route and antenna repair
$(FOIL_BUILD)/routed.odb: $(FOIL_BUILD)/cts.odb
	$(FOIL_ORFS) clean_route
	$(FOIL_ORFS) route
	cp $(FOIL_RESULTS)/5_route.odb $@

# Fill, extraction, the final report and the GDS with the partitions' layouts merged in. The
# flow makes its layout tech file once, with the LEFs of that time, and the merge places a
# mirrored partition by that LEF's size: so it is made again with the current views.
$(FOIL_BUILD)/final.gds: $(FOIL_BUILD)/routed.odb
	$(FOIL_ORFS) clean_finish
	rm -f $(FOIL_BUILD)/objects/asap7/foil/base/klayout.lyt
	$(FOIL_ORFS) finish
	cp $(FOIL_RESULTS)/6_final.gds $@

# Timing repair on the routed top, in the flow variant repair: slew, setup and hold repaired on the
# extracted parasitics, new and resized cells legalized, their nets routed again
FOIL_REPAIR := $(FOIL_BUILD)/results/asap7/foil/repair
$(FOIL_BUILD)/repair.gds: $(FOIL_BUILD)/final.gds flow/common/repair.tcl
	$(FOIL_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(CURDIR)/flow/common/repair.tcl RUN_LOG_NAME_STEM=6_repair \
		FOIL_REPAIR_FROM=$(abspath $(FOIL_RESULTS))
	rm -f $(FOIL_BUILD)/objects/asap7/foil/repair/klayout.lyt
	$(FOIL_ORFS) FLOW_VARIANT=repair do-gds
	cp $(FOIL_REPAIR)/6_final.gds $@

# The placed top held to its constraints, macros and supplies, as the partitions are
.PHONY: foil-check
foil-check: $(FOIL_BUILD)/placed.odb
	$(FOIL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_check.tcl RUN_LOG_NAME_STEM=flow_check \
		FOIL_CHECK_ODB=$(abspath $<) FOIL_MACRO_ORIENTS='R0 MY R180 MX'

foil-clean:
	rm -rf $(FOIL_BUILD)/results $(FOIL_BUILD)/logs $(FOIL_BUILD)/objects $(FOIL_BUILD)/reports
	rm -f $(FOIL_BUILD)/synth.v $(FOIL_BUILD)/floorplan.odb $(FOIL_BUILD)/placed.odb
	rm -f $(FOIL_BUILD)/cts.odb $(FOIL_BUILD)/routed.odb $(FOIL_BUILD)/final.gds $(FOIL_BUILD)/repair.gds
	rm -rf $(FOIL_BUILD)/stamps

# Bump array for the drop analysis, from the floorplan's grid
.PHONY: foil-bumps
foil-bumps: $(FOIL_BUILD)/floorplan.odb
	FOIL_BUMPS_ODB=$< FOIL_BUMPS_OUT=signoff/foil.bumps.toml \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/foil/bumps.tcl

# Layout picture of the placed top, for the run records
.PHONY: foil-image
foil-image: $(FOIL_BUILD)/placed.odb
	FOIL_IMAGE_ODB=$< FOIL_IMAGE_PNG=$(CURDIR)/$(FOIL_BUILD)/foil_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/save_image.tcl
	convert $(FOIL_BUILD)/foil_placed.png -colors 32 -strip $(FOIL_BUILD)/foil_placed.png

# Global route of the placed top, for congestion before the clock tree
.PHONY: foil-route-estimate
foil-route-estimate: $(FOIL_BUILD)/placed.odb
	$(FOIL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/foil/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate \
		FOIL_ROUTE_ODB=$(abspath $<)

# Flat timing across the hierarchy, on each level's netlist and parasitics from its whole
# sign-off run
.PHONY: flat-timing
flat-timing:
	scripts/flat_timing --root $(BUILD)/signoff --out $(BUILD)/flat
