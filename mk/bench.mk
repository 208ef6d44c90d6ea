# Top-level testbench: plain Verilator build and runs in build/tb, and the sign-off bench check.

TB_DIR := $(BUILD)/tb
TB_RTL := $(sort $(wildcard rtl/*.v))
TB_MACROS := $(sort $(wildcard macros/*.v))
TB_FILES := model/foil_model_pkg.sv tb/foil_tb.sv
TB_RUNS := workload,1 workload,2 chains,3 stalls,4 tablefull,5 stale,6 axi,7 resets,8 resets_cross,9 directed,10 random,11 random,12
PERIOD_NS ?= 1.25

.PHONY: tb-build tb-run bench
tb-build: $(TB_DIR)/foil_tb

# The plain build needs a model of the kit's clock gate; sign-off makes its own from the Liberty.
$(TB_DIR)/kit_cells.v:
	mkdir -p $(TB_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(TB_DIR)/foil_tb: $(TB_RTL) $(TB_MACROS) $(TB_FILES) tb/foil_tb_tests.svh $(TB_DIR)/kit_cells.v
	mkdir -p $(TB_DIR)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
	  --top-module foil_tb -Itb --Mdir $(TB_DIR)/obj -o foil_tb \
	  $(TB_RTL) $(TB_MACROS) $(TB_DIR)/kit_cells.v $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  && $(MAKE) -s -C $(TB_DIR)/obj -f Vfoil_tb.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(TB_DIR)/build.log 2>&1 \
	  && cp $(TB_DIR)/obj/foil_tb $@ \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# One run: make tb-run TEST=chains SEED=3
TEST ?= workload
SEED ?= 1
tb-run: $(TB_DIR)/foil_tb
	$(TB_DIR)/foil_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(TB_DIR)/$(TEST)_$(SEED).log | tail -20

# Every run of the bench, as sign-off runs them
.PHONY: tb-all
tb-all: $(TB_DIR)/foil_tb
	@fail=0; for run in $(TB_RUNS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/foil_tb +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $(TB_DIR)/$${test}_$${seed}.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$${test}_$${seed}.log | tail -1); \
	  printf '%-14s %-3s %6.1f s  %s\n' $$test $$seed $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  case "$$verdict" in "BENCH PASS"*) ;; *) fail=1;; esac; \
	done; exit $$fail

bench:
	signoff run signoff/foil.toml --only design,bench --out $(BUILD)/signoff/bench

# Broken variants of the RTL, built into copies; +test=murphi, or +test=turns for the lane before its retry fix, must fail on each
.PHONY: tb-broken
tb-broken:
	THREADS=$(THREADS) tb/broken.sh $(BUILD)/tb-broken
