# Top-level testbench: plain Verilator builds and runs for both steppings, and the sign-off bench check.

TB_DIR := $(BUILD)/tb
TB_RTL := $(sort $(wildcard rtl/*.v))
TB_MACROS := $(sort $(wildcard macros/*.v))
TB_FILES := model/foil_model_pkg.sv tb/foil_tb.sv
TB_SIGNOFF_RUNS := workload,1 workload,2 chains,3 stalls,4 tablefull,5 stale,6 axi,7 resets,8 resets_cross,9 directed,10 random,11 random,12
TB_STEPPING_RUNS := arrival_grant,13 eco_wait_queue_full,14 eco_no_credit,15 eco_last_entry,16 eco_latency_behind_head,17 eco_empty_cover,18
TB_RUNS := $(TB_SIGNOFF_RUNS) $(TB_STEPPING_RUNS)
# Runs that fail on a miss listed in signoff/pending (unlock_to_grant). They still run, and one
# that passes fails the target, so that the listing is kept true.
TB_LISTED_MISSES := eco_latency_behind_head,17
PERIOD_NS ?= 1.25

# STEPPINGS
# Stepping 0 is the frozen RTL. Stepping 1 is the copy that eco-rtl patches; its stamp is named
# here because mk/eco.mk is read after this file.
TB_BUILD_0 := $(TB_DIR)
TB_BUILD_1 := $(BUILD)/tb-eco
TB_SOURCES_0 := $(TB_RTL)
TB_SOURCES_1 := $(BUILD)/eco/rtl.stamp
tb_rtl_0 = $(TB_RTL)
tb_rtl_1 = $(patsubst rtl/%,$(ECO_RTL)/%,$(TB_RTL))

.PHONY: tb-build tb-build-eco tb-run tb-all tb-all-eco tb-steppings bench
tb-build: $(TB_BUILD_0)/foil_tb
tb-build-eco: $(TB_BUILD_1)/foil_tb

# The plain build needs a model of the kit's clock gate; sign-off makes its own from the Liberty.
# The bench's own module takes more than ten minutes to compile at -O1 and runs little slower
# without optimization, so it alone is compiled at -O0, and without the precompiled header, which
# is built at -O1.
define tb_build
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $(@D)/kit_cells.v
	printf '%s\n' \
	  'include Vfoil_tb.mk' \
	  'OPT_FAST = -O1' \
	  'OPT_GLOBAL = -O1' \
	  '$$(filter Vfoil_tb_foil_tb__%.o,$$(VK_OBJS_FAST)): private OPT_FAST = -O0' \
	  '$$(filter Vfoil_tb_foil_tb__%.o,$$(VK_OBJS_FAST)): private VK_PCH_I_FAST =' > $(@D)/build.mk
	rm -rf $(@D)/obj
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --output-groups $(THREADS) --output-split-cfuncs 1000 \
	  --top-module foil_tb -Itb --Mdir $(@D)/obj -o foil_tb \
	  $(1) $(TB_MACROS) $(@D)/kit_cells.v $(TB_FILES) > $(@D)/build.log 2>&1 \
	  && $(MAKE) -s -C $(@D)/obj -f ../build.mk -j $(THREADS) >> $(@D)/build.log 2>&1 \
	  && cp $(@D)/obj/foil_tb $@ \
	  || (tail -40 $(@D)/build.log; exit 1)
endef

$(TB_BUILD_0)/foil_tb: $(TB_SOURCES_0) $(TB_MACROS) $(TB_FILES) tb/foil_tb_tests.svh
	$(call tb_build,$(tb_rtl_0))

$(TB_BUILD_1)/foil_tb: $(TB_SOURCES_1) $(TB_MACROS) $(TB_FILES) tb/foil_tb_tests.svh
	$(call tb_build,$(tb_rtl_1))

# One run: make tb-run TEST=chains SEED=3 STEPPING=1
TEST ?= workload
SEED ?= 1
STEPPING ?= 0
tb-run: $(TB_BUILD_$(STEPPING))/foil_tb
	$(TB_BUILD_$(STEPPING))/foil_tb +test=$(TEST) +seed=$(SEED) +stepping=$(STEPPING) +period_ns=$(PERIOD_NS) \
	  | tee $(TB_BUILD_$(STEPPING))/$(TEST)_$(SEED).log | tail -20

# Every run of the bench on one stepping. The first twelve are sign-off's runs.
# $(1) stepping
define tb_all
	@fail=0; for run in $(TB_RUNS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  log=$(TB_BUILD_$(1))/$${test}_$${seed}.log; \
	  start=$$(date +%s.%N); \
	  timeout 600 $(TB_BUILD_$(1))/foil_tb +test=$$test +seed=$$seed +stepping=$(1) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  listed=""; case " $(TB_LISTED_MISSES) " in *" $$run "*) listed=1;; esac; \
	  note=""; \
	  case "$$verdict" in \
	    "BENCH PASS"*) [ -n "$$listed" ] && { note="  (a listed miss, but it passes)"; fail=1; } ;; \
	    "BENCH FAIL"*) if [ -n "$$listed" ]; then note="  (a listed miss, signoff/pending)"; else fail=1; fi ;; \
	    *) fail=1 ;; \
	  esac; \
	  printf 'stepping %s  %-24s %-3s %6.1f s  %s%s\n' $(1) $$test $$seed $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}" "$$note"; \
	done; exit $$fail
endef

tb-all: $(TB_BUILD_0)/foil_tb
	$(call tb_all,0)

tb-all-eco: $(TB_BUILD_1)/foil_tb
	$(call tb_all,1)

tb-steppings: tb-all tb-all-eco

bench:
	signoff run signoff/foil.toml --only design,bench --out $(BUILD)/signoff/bench

# Broken variants of both steppings' RTL, built into copies; each variant's runs must fail
.PHONY: tb-broken
tb-broken: eco-rtl
	ECO_RTL=$(abspath $(ECO_RTL)) THREADS=$(THREADS) tb/broken.sh $(BUILD)/tb-broken
