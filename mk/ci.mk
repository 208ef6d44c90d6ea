# CONTINUOUS INTEGRATION
# make check runs every step below. A step that fails, or cannot run, fails the target.
# It writes views of the partitions as globally placed, so on a workstation it runs with
# BUILD=build/ci, where they cannot replace the partitions' own.

# Sign-off checks on every level. Mutants join once the bench passes. Each run builds the bench
# three times (bench, coverage, mutants), and every build waits on one long compile of the
# bench's main process: a run needs 12 cores for the three to start together.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LEVELS := foil foil_bank foil_tag foil_bank_eco
CI_SIGNOFF_CORES ?= 12

# Each step adds its name, start, end and exit status to CI_TIMES.
CI_TIMES ?= $(BUILD)/ci-times
ci_timed = start=$$(date +%s); $(2); status=$$?; \
	mkdir -p $(dir $(CI_TIMES)); echo "$(1) $$start $$(date +%s) $$status" >> $(CI_TIMES); exit $$status

.PHONY: check ci-signoff ci-bench ci-partition-bank ci-partition-tag ci-views ci-top ci-top-check ci-top-early ci-floorplan

check: ci-signoff ci-bench ci-partition-bank ci-partition-tag ci-top-check ci-top-early ci-floorplan
	@echo "check: every step passed"

ci-signoff: $(addprefix ci-signoff-,$(CI_LEVELS))

# Two levels at a time, six bench compiles of about 1.8 GB each. Twelve at once fit while the
# bench's main file is 33 MB, but left no room when it grew, and then thrashed past sign-off's
# 60-minute compile time-out.
ci-signoff-foil: | ci-signoff-foil_bank ci-signoff-foil_tag

# The ECO revision's bank reads the patched copy of the RTL.
ci-signoff-foil_bank_eco: eco-rtl | ci-signoff-foil_bank ci-signoff-foil_tag

ci-signoff-%:
	@$(call ci_timed,signoff-$*,signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/$*-ci -j $(CI_SIGNOFF_CORES))

# TESTBENCH ON BOTH STEPPINGS
# Sign-off's bench check sees the frozen RTL and twelve runs only. This step runs every run of the
# bench on both steppings, one build after the other on THREADS cores, in about four minutes. Its
# builds take 14 GB each, so it waits for the first two sign-off levels.
ci-bench: eco-rtl | ci-signoff-foil_bank ci-signoff-foil_tag
	@$(call ci_timed,bench-steppings,$(MAKE) -j1 -k --no-print-directory tb-steppings)

# PARTITIONS
# Each partition through global placement, one flow stage at a time, since the flow's rules for
# a stage's SDC race under -j. The flow check, the early sign-off and the views for the top then
# read the placed database side by side.
ci-gp-%:
	@$(call ci_timed,$*-gp,$(MAKE) -j1 --no-print-directory $*-gp)

ci-check-%: ci-gp-%
	@$(call ci_timed,$*-check,$(MAKE) -j1 --no-print-directory $*-check STAGE=3_3_place_gp)

ci-early-%: ci-gp-%
	@$(call ci_timed,$*-early,$(MAKE) -j1 --no-print-directory $*-early STAGE=3_3_place_gp)

ci-partition-bank: ci-check-bank ci-early-bank
ci-partition-tag: ci-check-tag ci-early-tag

# TOP
# The top through detailed placement, on views of the partitions as globally placed
ci-views-%: ci-gp-%
	@$(call ci_timed,$*-views,$(MAKE) -j1 --no-print-directory $*-views VIEW_STAGE=3_3_place_gp)

ci-views: ci-views-bank ci-views-tag

ci-top: ci-views
	@$(call ci_timed,foil-place,$(MAKE) -j1 --no-print-directory foil-place)

ci-top-check: ci-top
	@$(call ci_timed,foil-check,$(MAKE) -j1 --no-print-directory foil-check)

ci-top-early: ci-top
	@$(call ci_timed,foil-early,signoff run signoff/foil.toml --early $(FOIL_BUILD)/placed.odb -D build=$(BUILD) -j $(CI_SIGNOFF_CORES))

# Floorplan and scan targets on the placed databases. Exit status 3 is a miss listed in
# signoff/pending, which lands as open.
ci-floorplan: ci-top ci-gp-bank ci-gp-tag
	@$(call ci_timed,floorplan-check,scripts/check_floorplan --top $(FOIL_BUILD)/placed.odb \
		--partition foil_bank $(BANK_RESULTS)/3_3_place_gp.odb \
		--partition foil_tag $(TAG_RESULTS)/3_3_place_gp.odb --pending signoff/pending \
		|| { [ $$? = 3 ] && echo "floorplan check: open on the misses listed in signoff/pending"; })
