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
