# NEXT STEPPING
# The frozen RTL stays in rtl/. The next stepping's RTL is a copy with the grant on arrival
# patched in, redone whenever the patch or an RTL file changes.

ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_PATCH := eco/foil_bank_grant_on_arrival.patch

.PHONY: eco-rtl eco-lint eco-unit
eco-rtl: $(ECO_DIR)/rtl.stamp

# A hunk that needs fuzz fails, and a failed copy is removed so that the next run starts clean.
$(ECO_DIR)/rtl.stamp: $(ECO_PATCH) $(wildcard rtl/*)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_DIR) --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	  < $(ECO_PATCH) || { rm -rf $(ECO_RTL); exit 1; }
	touch $@

# The bank's files as the partition flow reads them, with the kit's models for the clock gate
ECO_BANK_FILES := foil_bank foil_bank_lane foil_bank_fifo foil_lock_table foil_find_first \
	foil_find_two foil_clock_gate foil_sram_1r1w_32x46 foil_sram_1r1w_64x64

eco-lint: eco-rtl
	verilator --lint-only -Wall --timing --top-module foil_bank rtl/lint.vlt \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(foreach module,$(ECO_BANK_FILES),$(ECO_RTL)/$(module).v) \
	  macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v

eco-unit: eco-rtl
	RTL_DIR=$(abspath $(ECO_RTL)) STEPPING=1 BUILD_DIR=$(abspath $(ECO_DIR)/unit) tests/unit/bank/run.sh

# ECO REVISION OF THE BANK
# The routed base database takes the gate patch that scripts/eco_gates derives from the
# next stepping's synthesis. The stage places the new cells and repairs timing at placement,
# repairs again on the global route's parasitics, routes every net in detail from its guides, then
# swaps threshold voltages on the routed database, which mends setup without new cells or wires.
ECO_BANK_SYNTH := $(BUILD)/foil_bank/results/asap7/foil_bank/eco_synth
ECO_BANK := $(BUILD)/foil_bank/results/asap7/foil_bank/eco
ECO_BANK_FIX := $(BUILD)/foil_bank/results/asap7/foil_bank/eco_fix
ECO_BANK_FINAL := $(ECO_BANK_FIX)
ECO_BANK_RTL = $(foreach file,$(bank_RTL),$(abspath $(ECO_RTL))/$(notdir $(file)))
ECO_GATES := $(ECO_DIR)/foil_bank_gates.tcl

.PHONY: bank-eco-synth bank-eco-gates bank-eco bank-eco-layout bank-eco-views eco-count

# The ECO's routing sessions run at the thread counts of bank-eco-17 and bank-eco-fix-8, whatever
# THREADS says, since the detailed router's result depends on its thread count.
ECO_THREADS := 10
ECO_FIX_THREADS := 8
bank-eco-synth: eco-rtl
	$(FOIL_STAGE) $(bank_STAMPS)/eco_synth "$(ECO_BANK_RTL) $(bank_SDC)" \
		"$(foreach file,$(bank_CONFIGS),$(file):HEAD $(file):DESIGN $(file):SYNTHESIS)" \
		"$(ECO_BANK_SYNTH)/1_2_yosys.v" \
		$(bank_FLOW) FLOW_VARIANT=eco_synth VERILOG_FILES="$(ECO_BANK_RTL)" do-yosys-canonicalize do-yosys do-1_synth

bank-eco-gates: bank-eco-synth bank-repair
	$(FOIL_STAGE) $(bank_STAMPS)/eco_gates "$(bank_REPAIR)/6_final.v $(ECO_BANK_SYNTH)/1_2_yosys.v scripts/eco_gates" "" \
		"$(ECO_GATES)" \
		scripts/eco_gates $(bank_REPAIR)/6_final.v $(ECO_BANK_SYNTH)/1_2_yosys.v --tcl $(ECO_GATES) --work $(ECO_DIR)/cofactors

bank-eco: bank-eco-gates
	$(FOIL_STAGE) $(bank_STAMPS)/eco \
		"$(addprefix $(bank_REPAIR)/6_final.,odb spef sdc) $(ECO_GATES) $(addprefix flow/foil_bank/eco,.tcl _common.tcl _route.tcl _finish.tcl) $(bank_SDC) flow/common/asap7_rc.tcl" \
		"$(call section_bank,FINISHING) $(foreach file,$(bank_CONFIGS),$(file):PLACEMENT $(file):ROUTING)" \
		"$(addprefix $(ECO_BANK)/6_final.,odb def v spef sdc)" \
		$(MAKE) --no-print-directory bank-eco-steps

# The stage's three sessions: the patch, placement and repair at placement (eco.tcl); timing on
# the global route and the detailed route (eco_route.tcl); timing on the extracted parasitics,
# the threshold-voltage swap and the final database (eco_finish.tcl). Run through the stage above.
.PHONY: bank-eco-steps
bank-eco-steps:
	$(bank_FLOW) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/foil_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		FOIL_ECO_FROM=$(CURDIR)/$(bank_REPAIR) FOIL_ECO_GATES=$(CURDIR)/$(ECO_GATES)
	test -f $(ECO_BANK)/6_eco_grt.odb
	$(bank_FLOW) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/foil_bank/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
		FOIL_ECO_FROM=$(CURDIR)/$(bank_REPAIR)
	test -f $(ECO_BANK)/6_eco_routed.spef
	$(bank_FLOW) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/foil_bank/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
		FOIL_ECO_FROM=$(CURDIR)/$(bank_REPAIR)

# LAST VIOLATIONS, ON THE ROUTED DATABASE
# The ECO stage's routed bank gets its clock tree's threshold voltages back from the base layout,
# and setup and hold repair on its extracted parasitics; its clock nets get the base layout's
# wires back where the ECO left them alone, every other net is routed again in detail, and the
# bank is extracted and finished as in the ECO stage.
.PHONY: bank-eco-fix bank-eco-fix-steps
bank-eco-fix: bank-eco
	$(FOIL_STAGE) $(bank_STAMPS)/eco_fix \
		"$(addprefix $(ECO_BANK)/6_final.,odb spef) $(ECO_BANK)/6_eco_base_cells.txt $(bank_REPAIR)/6_final.odb $(addprefix flow/foil_bank/eco,_fix.tcl _wires.tcl _shield.tcl _common.tcl _finish.tcl) $(bank_SDC) flow/common/asap7_rc.tcl" \
		"$(call section_bank,FINISHING) $(foreach file,$(bank_CONFIGS),$(file):PLACEMENT $(file):ROUTING)" \
		"$(addprefix $(ECO_BANK_FIX)/6_final.,odb def v spef sdc)" \
		$(MAKE) --no-print-directory bank-eco-fix-steps

bank-eco-fix-steps:
	$(bank_FLOW) NUM_CORES=$(ECO_FIX_THREADS) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/foil_bank/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix \
		FOIL_ECO_ROUTED=$(CURDIR)/$(ECO_BANK) FOIL_ECO_BASE=$(CURDIR)/$(bank_REPAIR)
	test -f $(ECO_BANK_FIX)/6_eco_routed.spef
	$(bank_FLOW) NUM_CORES=$(ECO_FIX_THREADS) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/foil_bank/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
		FOIL_ECO_FROM=$(CURDIR)/$(bank_REPAIR)

bank-eco-layout: bank-eco-fix
	$(FOIL_STAGE) $(bank_STAMPS)/eco_gds \
		"$(ECO_BANK_FINAL)/6_final.def" \
		"$(call section_bank,FINISHING)" "$(ECO_BANK_FINAL)/6_final.gds" \
		$(bank_FLOW) FLOW_VARIANT=eco_fix do-gds

# Picture of the ECO bank for the run record: new cells red, moved cells blue
.PHONY: bank-eco-image
bank-eco-image: bank-eco-fix
	$${PYTHON_EXE:-python3} scripts/eco_picture --start $(bank_REPAIR)/6_final.def --end $(ECO_BANK_FINAL)/6_final.def \
		$(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef),--lef $(lef)) --png $(BUILD)/foil_bank/foil_bank_eco.png

# One session for each corner, as for the base revision, into views_eco
bank-eco-views: bank-eco-layout
	for corner in slow fast typical; do \
		$(FOIL_STAGE) $(bank_STAMPS)/views_eco_$$corner \
			"$(ECO_BANK_FINAL)/6_final.odb $(ECO_BANK_FINAL)/6_final.spef $(bank_SDC) flow/common/write_views.tcl flow/common/asap7_rc.tcl" \
			"$(bank_SECTIONS)" "$(BUILD)/foil_bank/views_eco/foil_bank_$$corner.lib $(BUILD)/foil_bank/views_eco/foil_bank.lef" \
			$(bank_FLOW) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner FOIL_VIEW_STAGE=6_final FOIL_VIEW_DIR=$(CURDIR)/$(BUILD)/foil_bank/views_eco || exit 1; \
	done

# Cells added and moved, from the databases' DEF: at most 150 added and 300 moved per bank.
# parity_q's logic must stand as the base layout has it, since sign-off's equivalence leaves
# that register undecided (signoff/pending).
eco-count: bank-eco-layout
	mkdir -p $(BUILD)/checks
	scripts/eco_count --start $(bank_REPAIR)/6_final.def --end $(ECO_BANK_FINAL)/6_final.def \
		--max-added 150 --max-moved 300 --report $(BUILD)/checks/eco_count.txt \
		--start-netlist $(bank_REPAIR)/6_final.v --end-netlist $(ECO_BANK_FINAL)/6_final.v --same-cone parity_q

# The frozen clock tree's arrivals: every clk_core register of the ECO bank against the base
# layout at SS (a report with no limit; scripts/clock_arrivals).
.PHONY: eco-clock-arrivals
eco-clock-arrivals: bank-eco-fix
	scripts/clock_arrivals --start $(bank_REPAIR) --end $(ECO_BANK_FINAL) --out $(BUILD)/checks/clock_arrivals_eco

# ECO REVISION OF THE TOP
# The top stands as it was signed off. Its database is the base top's final DEF read with the
# ECO bank's abstract (flow/foil/eco_top.tcl), and its GDS merges the ECO bank's layout, in the
# flow variant eco.
ECO_TOP = $(FOIL_BUILD)/results/asap7/foil/eco

.PHONY: foil-eco-gds
foil-eco-gds: bank-eco-views
	$(FOIL_STAGE) $(FOIL_BUILD)/stamps/eco_gds \
		"$(addprefix $(FOIL_RESULTS)/6_final.,odb def sdc) $(ECO_BANK_FINAL)/6_final.gds $(BUILD)/foil_bank/views_eco/foil_bank.lef $(FOIL_TAG_GDS) flow/foil/eco_top.tcl" \
		"" "$(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.odb" \
		bash -c 'mkdir -p $(ECO_TOP) $(FOIL_BUILD)/logs/asap7/foil/eco $(FOIL_BUILD)/reports/asap7/foil/eco && cp $(addprefix $(FOIL_RESULTS)/6_final.,def v sdc spef) $(ECO_TOP)/ && \
		rm -f $(ECO_TOP)/6_final.odb $(FOIL_BUILD)/objects/asap7/foil/eco/klayout.lyt && \
		$(FOIL_ORFS) FLOW_VARIANT=eco BANK_VIEWS=$(abspath $(BUILD)/foil_bank/views_eco) run \
			RUN_SCRIPT=$(CURDIR)/flow/foil/eco_top.tcl RUN_LOG_NAME_STEM=6_eco_top FOIL_ECO_TOP_DEF=$(abspath $(FOIL_RESULTS)/6_final.def) && \
		$(FOIL_ORFS) FLOW_VARIANT=eco BANK_GDS=$(abspath $(ECO_BANK_FINAL)/6_final.gds) \
			BANK_VIEWS=$(abspath $(BUILD)/foil_bank/views_eco) do-gds'
